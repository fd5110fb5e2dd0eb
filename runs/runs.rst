====
Runs
====

Each run that decided something has a record beside this table. Setup
slack is at SS in ``func`` with 30 ps uncertainty and 5% OCV, on ideal
clocks for runs that end at placement and on sign-off's extracted layout
for routed runs. Hold is at FF. Area is standard-cell area without the
SRAMs. A dash marks a stage that the run did not reach. From run 2dab7e2
on, the DRC column also counts the markers of the own gap deck
(rules/metal_gaps.drc); the kit's deck gave none in those runs.

=====================  ==============  ============  ==========  ==========  ========  =====  ========================
Run                    Stage reached   WNS (ps)      TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)
=====================  ==============  ============  ==========  ==========  ========  =====  ========================
first_synthesis        synthesis       -             -           -           -         -      2,430 (L=1), 4,475 (L=2)
chain_place_lanes2     placement       +122          0           -15 (SRAM)  -         -      4,715
chain_place_lanes1     placement       +135          0           -15 (SRAM)  -         -      2,591
chain_route_hold10     sign-off        +43.8         0           +5.2        0         0      2,738
chain_route_hold15     routing         +32.9         0           -13.7       0         -      -
chain_route_hold15     sign-off (ECO)  +28.1         0           +0.8        0         0      2,776
top_route              routing         -26           -1,536      -33         0         97     930 (top cells alone)
chain_freeze           sign-off        +35.5         0           +4.6        0         0      2,776
top_eco_trial          sign-off        -23.3         -           -10.5       0         -      -
top_freeze             sign-off        -59.4         -400        +5.5        0         97     974 (top cells alone)
flat_timing            flat, SS, FF    -56.3         -229        -1.0        -         -      -
chain_close            sign-off        +55.9         0           +5.5        0         0      2,801
top_trunk              sign-off        +57.9         0           +9.8        0         0      886 (top cells alone)
top_trunk_eco          flat, SS, FF    +8.0          0           +5.7        -         -      -
top_close_a            sign-off        +33.5         0           +15.4       0         0      912 (top cells alone)
top_drop_eco           sign-off, part  +29.9         0           +15.0       -         -      -
top_close              sign-off        +29.9         0           +15.0       0         0      915 (top cells alone)
chain_final            sign-off        +55.3         0           +3.8        0         0      2,960
top_final              sign-off        +54.9         0           +6.8        0         0      887 (top cells alone)
top_wire_trial final   routing         -             -           -           0         -      -
top_drop_trial base    sign-off        +33.0         0           +0.8        0         0      949 (top cells alone)
top_drop_trial final   sign-off        +26.9         0           +13.3       0         0      1,061 (top cells alone)
top_split base         sign-off        +25.6         0           +12.3       0         0      1,052 (top cells alone)
top_split final        sign-off        +19.5         0           +15.0       0         0      1,056 (top cells alone)
rel 1.0 chain base     sign-off        +55.9         0           +5.5        0         0      2,801
rel 1.0 top base       sign-off        +25.6         0           +12.3       0         0      1,052 (top cells alone)
rel 1.0 chain final    sign-off        +55.3         0           +3.8        0         0      2,960
rel 1.0 top final      sign-off        +19.5         0           +15.0       0         0      1,056 (top cells alone)
spares_place chain     sign-off        +69.5         0           +5.7        0         0      2,806
spares_place top       routing         -             -           -           0         0      -
slew_route probes      routing         -             -           -           0         0      -
spares_dev top base    sign-off (IR)   +27.1         0           +13.2       0         0      1,068 (top cells alone)
spares_dev chain fin.  sign-off        +55.8         0           +6.6        0         0      2,996
spares_dev top final   sign-off        +24.2         0           +12.3       0         0      1,073 (top cells alone)
rel 1.1 chain base     sign-off        +69.5         0           +5.7        0         0      2,806
rel 1.1 top base       sign-off        +27.0         0           +13.7       0         0      1,068 (top cells alone)
rel 1.1 chain final    sign-off        +55.8         0           +6.6        0         0      2,996
rel 1.1 top final      sign-off        +23.3         0           +11.9       0         0      1,073 (top cells alone)
rel 1.2 chain base     sign-off        +68.9         0           +5.7        0         21     2,806
rel 1.2 top base       sign-off        +27.2         0           +13.7       0         65     1,068 (top cells alone)
rel 1.2 chain final    sign-off        +55.8         0           +6.6        0         27     2,996
rel 1.2 top final      sign-off        +23.3         0           +11.9       0         47     1,073 (top cells alone)
d7090df chain final    sign-off        +55.8         0           +6.6        0         0      2,996
d7090df top final      sign-off        +23.3         0           +11.9       0         0      1,073 (top cells alone)
8425fad chain base     sign-off        +68.9         0           +5.7        0         5      2,806
8425fad top base       sign-off        +27.0         0           +13.6       0         14     1,068 (top cells alone)
8425fad chain final    sign-off        +55.8         0           +6.6        0         0      2,996
8425fad top final      sign-off        +23.3         0           +8.8        0         1      1,073 (top cells alone)
000a422 chain base     sign-off        +68.9         0           +5.7        0         5      2,806
000a422 top base       sign-off        +27.0         0           +13.6       0         14     1,068 (top cells alone)
000a422 chain final    sign-off        +55.8         0           +6.6        0         0      2,996
000a422 top final      sign-off        +23.3         0           +8.8        0         1      1,073 (top cells alone)
2dab7e2 chain final    sign-off        +55.8         0           +6.6        0         589    2,996
2dab7e2 top final      sign-off        +23.3         0           +8.8        0         1,124  1,073 (top cells alone)
=====================  ==============  ============  ==========  ==========  ========  =====  ========================
