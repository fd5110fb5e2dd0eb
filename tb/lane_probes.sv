// ---------------------------------------------------------------------------
// lane_probes.sv : plan SRAM probes for the lane gate checks
// ---------------------------------------------------------------------------
// Compiled only with LANE_PROBES, after spur_canceller_tb.sv.
`default_nettype none

module plan_sram_probe
  import spur_bench_pkg::*;
(
  input wire       clock,
  input wire       read_enable,
  input wire [4:0] read_address
);

  int chain = -1;
  int lane = -1;

  // chain and lane from the instance path, which a netlist escapes
  initial begin
    string path;
    int    digit;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      digit = int'(path[i + 7]) - 48;
      if (path.substr(i, i + 6) == "u_chain" && digit >= 0 && digit <= 9)
        chain = digit;
    end
    for (int i = 0; i + 5 < path.len(); i++) begin
      digit = int'(path[i + 5]) - 48;
      if (path.substr(i, i + 4) == "lane[" && digit >= 0 && digit <= 9)
        lane = digit;
    end
    if (lane < 0 && LANES == 1)
      lane = 0;
    spur_canceller_tb.probe_found(chain, lane);
  end

  always @(posedge clock)
    spur_canceller_tb.plan_sram_edge(chain, lane, read_enable, read_address);

endmodule

bind fakeregfile_32x46 plan_sram_probe u_bench_probe (
  .clock        (rclk),
  .read_enable  (ren_in),
  .read_address (raddr_in)
);

`default_nettype wire
