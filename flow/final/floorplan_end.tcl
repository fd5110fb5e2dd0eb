# ---------------------------------------------------------------------------
# floorplan_end.tcl : scan flops and supply pins of the new netlist
# ---------------------------------------------------------------------------

source $::env(DESIGN_DIR)/scan.tcl

# The base connects its cells when it builds the grid, a step that the final
# leaves out, since the grid comes with the base floorplan.
global_connect
