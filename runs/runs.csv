run,rtl,mem_taps,synthesis,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,ir_vdd_pct,record
place-01,first full RTL,3,ABC delay map,placed,35.9,0.0,-14.2,-,-,9060.0,70375,5.34,first_placement.rst
place-01-grid,first full RTL,3,ABC delay map,placed,35.9,0.0,-14.2,-,-,9060.0,70375,1.42,power_grid_pitch.rst
place-02,first full RTL,3,ABC &nf map,placed,-23.0,-188.6,-13.9,-,-,7722.2,54237,1.69,synthesis_mapping.rst
place-03,RTL with training and configuration edits,3,ABC delay map,placed,41.0,0.0,-14.4,-,-,9534.6,75177,1.26,first_placement.rst
place-04,RTL at two taps,2,ABC delay map,placed,56.6,0.0,-14.2,-,-,8351.6,64584,1.30,first_placement.rst
place-05,RTL at two taps with training edits,2,ABC delay map,placed,35.7,0.0,-14.0,-,-,8466.1,65947,1.32,first_placement.rst
place-06,RTL of the area-flow commit,3,ABC &nf map,placed,-43.6,-1952.1,-14.3,-,-,7736.5,54480,-,synthesis_mapping.rst
route-01,RTL of the area-flow commit,3,ABC &nf map,routed,6.9,0.0,3.0,0,0,8059.8,57156,0.40,first_route.rst
route-02,RTL of the area-flow commit,3,ABC &nf map,global route,-2.1,-4.7,10.0,0,-,8069.1,57431,-,first_route.rst
route-03,RTL with the equalizer and training multiplier restructured,3,ABC &nf map,global route,0.0,0.0,10.0,0,-,8076.5,57425,-,first_route.rst
route-04,RTL of the area-flow commit,3,ABC &nf map,routed (ECO stopped),18.6,0.0,2.1,0,0,8162.5,58769,-,closure.rst
route-05,RTL of the area-flow commit,3,ABC &nf map,routed,18.6,0.0,2.1,0,0,8162.5,58769,1.19,closure.rst
route-06,RTL of the area-flow commit,3,ABC &nf map,routed (release comparison),18.6,0.0,2.1,0,0,8162.5,58769,1.19,closure.rst
eco-01,RTL of the area-flow commit,3,ABC &nf map,routed ECO reload of route-05 with no change (stopped on DRT-1231),18.6,0.0,2.1,0,-,8162.5,58769,-,eco_repair.rst
eco-02,RTL of the area-flow commit,3,ABC &nf map,as eco-01 with the rule nets routed again (stopped on DRT-1231),18.6,0.0,2.1,0,-,8162.5,58769,-,eco_repair.rst
eco-03,RTL of the area-flow commit,3,ABC &nf map,routed ECO on an injected hold violation (stopped on 15 markers),18.6,0.0,-2.4,0,15,-,58771,-,eco_repair.rst
route-07a,RTL of the area-flow commit,3,ABC &nf map,tree repaired (stopped: scan_en timed at 1 GHz),-205.0,-542433.7,13.3,-,-,8231.1,58978,-,scan_enable.rst
route-07,RTL of the area-flow commit,3,ABC &nf map,routed (clock entry buffer and scan_en timed),12.6,0.0,5.9,0,0,8163.5,58799,1.19,clock_entry.rst
eco-04,RTL of the area-flow commit,3,ABC &nf map,routed ECO on eco-03's database with every signal net routed again,19.2,0.0,2.6,0,0,-,58773,-,eco_repair.rst
route-08,RTL of the area-flow commit,3,ABC &nf map,routed (release 1.1),12.6,0.0,5.9,0,0,8163.5,58799,1.19,release_1_1.rst
route-09,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed (views only; machine replaced),2.2,0.0,6.2,-,-,8195.9,59277,-,release_1_2.rst
route-10,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed and ECO (one cell resized; machine replaced during sign-off),8.2,0.0,6.5,-,-,8195.9,59277,-,release_1_2.rst
route-11,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed (sign-off failed rebuilt on route-10's views),2.2,0.0,6.2,0,0,8195.9,59277,1.19,release_1_2.rst
route-12,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed (release 1.2),2.2,0.0,7.2,0,0,8195.9,59277,1.19,release_1_2.rst
route-13,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed from route-12 tree without optimize_mirroring (scratch; flow edit not committed),4.8,0.0,6.3,0,0,8189.3,59187,-,release_1_2.rst
route-14,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed from route-12's tree with hold repair's setup margin and ECO margins 12/8 (scratch; flow of db7102c),15.4,0.0,8.3,0,0,8189.5,59190,-,release_1_3.rst
route-15,RTL of 5727c17 (capture reset),3,ABC &nf map,routed and ECO (release 1.3 build; views and record of 96617ff),14.0,0.0,3.3,0,0,8242.8,59618,1.19,release_1_3.rst
route-16,RTL of 5727c17 (capture reset),3,ABC &nf map,routed and ECO (repeat of route-15 side by side; every stage equal),14.0,0.0,3.3,0,0,8242.8,59618,-,release_1_3.rst
route-17,RTL of 5727c17 (capture reset),3,ABC &nf map,routed (release 1.3: make signoff at 96617ff; SIGNOFF PASS),14.0,0.0,3.3,0,0,8242.8,59618,1.19,release_1_3.rst
eco-05,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,routed ECO on route-12 with margins raised to 10/14 ps routing only the touched nets (scratch),11.7,0.0,13.9,0,0,8200.6,59342,-,eco_repair.rst
eco-06,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,as eco-05 with every signal net routed again (stage of 5dfec80),12.7,0.0,13.2,0,0,8200.6,59342,-,eco_repair.rst
eco-07,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,reload of route-12 with no change and one router pass on offset -5 (stopped on DRT-1231),2.2,0.0,7.2,-,-,8195.9,59277,-,eco_repair.rst
eco-08,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,as eco-07 with the six stray nets' wires removed (pass completed),2.2,0.0,7.2,-,-,8195.9,59277,-,eco_repair.rst
eco-09,RTL of 2ea40b1 (pipeline reset),3,ABC &nf map,new ECO stage on route-12 with margins raised to 10/14 ps (touched and stray nets routed again),11.7,0.0,13.9,0,0,8200.6,59342,-,eco_repair.rst
eco8-01,RTL of 5727c17 (capture reset),3,ABC &nf map,routed ECO on route-17 with the repair pass of 19035f4 (stopped after hold repair: script edited during the run),3.9,0.0,3.3,-,-,8242.8,59618,-,eco_repair.rst
eco8-02,RTL of 5727c17 (capture reset),3,ABC &nf map,routed ECO on route-17 by make eco at 13474e3 (changed and stray nets routed again and a hold pass on its own extraction),14.0,0.0,9.1,0,0,8242.9,59619,-,eco_repair.rst
eco8-03,RTL of 5727c17 (capture reset),3,ABC &nf map,SDC views of route-17 written three times each by the old and new views_sdc.tcl (repeat check),-,-,-,-,-,-,-,-,eco_repair.rst
eco8-04,RTL of 5727c17 (capture reset),3,ABC &nf map,final stage and GDS of eco8-02 with sign-off routing slack and frozen (SIGNOFF PARTIAL with 3 passed),14.0,0.0,9.1,0,0,8242.9,59619,-,eco_repair.rst
eco8-05,RTL of 5727c17 (capture reset),3,ABC &nf map,hold pass of 13474e3 again on eco8-02 (nothing to do and database unchanged),14.0,0.0,9.1,-,-,8242.9,59619,-,eco_repair.rst
eco8-06,RTL of 5727c17 (capture reset),3,ABC &nf map,SDC views of eco8-04 built twice by make with views_sdc.tcl of 533e863 (both modes equal),14.0,0.0,9.1,-,-,8242.9,59619,-,eco_repair.rst
