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
power8-01,RTL of 5727c17 (capture reset),3,ABC &nf map,power breakdown of route-17 over the traffic window (sign-off power and ir with the window),-,-,-,-,-,-,-,1.20,power_baseline.rst
power8-02,RTL of 5727c17 (capture reset),3,ABC &nf map,scratch probe of internal power against clock-pin density on route-17,-,-,-,-,-,-,-,-,power_baseline.rst
power8-03,RTL of 5727c17 (capture reset),3,ABC &nf map,make power-breakdown at 2843fe4 on route-17 over the traffic window (baseline table),-,-,-,-,-,-,-,-,power_baseline.rst
power8-04,RTL of 5727c17 (capture reset),3,ABC &nf map,make power-breakdown at 2843fe4 on route-17 over the whole run,-,-,-,-,-,-,-,-,power_baseline.rst
power8-05,RTL of 5727c17 (capture reset),3,ABC &nf map,make test-power-breakdown at 2843fe4 (six bad inputs fail),-,-,-,-,-,-,-,-,power_baseline.rst
rtl8-01,RTL of 5727c17 (capture reset),3,-,bench runs with port enable duties of release 1.3 (traffic window and whole run),-,-,-,-,-,-,-,-,release_1_4.rst
rtl8-05,RTL of 719c5a4 (qualified port enables),3,-,bench runs with the qualified port enable duties and register group enables over the traffic window,-,-,-,-,-,-,-,-,release_1_4.rst
scan8-01,RTL of 5727c17 (capture reset),3,ABC &nf map,global route with the flow of release 1.3 on 4 threads (databases equal to route-17's),0.6,0.0,15.0,-,-,8242.8,59618,-,scan_order.rst
scan8-02,RTL of 5727c17 (capture reset),3,ABC &nf map,global route with chains ordered along the clock tree (6fc4cd9),0.0,0.0,15.0,-,-,8106.2,57733,-,scan_order.rst
scan8-03,RTL of 5727c17 (capture reset),3,ABC &nf map,global route as scan8-02 with the scan enable tree (6939dba),0.0,0.0,15.0,-,-,8081.9,57939,-,scan_order.rst
int1,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,global route of main at 04b6d5f on 8 threads (integration trial; machine replaced before routing),0.2,0.0,15.0,0,-,-,57512,-,release_1_4.rst
base-17,RTL of 5727c17 (capture reset),3,ABC &nf map,make cts at 96617ff on 8 threads (release 1.3's tree for the before figures; clock report of the present flow),-,-,-,-,-,-,-,-,release_1_4.rst
ci-18,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,.ci/run at 9038316 in a fresh clone on 4 threads (ci: 17 passed; 1881 s),-,-,-,-,-,-,-,-,release_1_4.rst
route-18,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,routed and ECO (release 1.4 build at 9038316; signoff --record SIGNOFF PASS; record and views in 519dd52),18.8,0.0,9.2,0,0,8027.7,57514,0.91,release_1_4.rst
route-18-whole,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,sign-off power and ir on route-18 over the whole workload run (window taken out in a scratch configuration): 43.35 mW,-,-,-,-,-,-,-,0.58,release_1_4.rst
route-19,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,make signoff at 519dd52 in a fresh clone (stages to 5_2_route equal to route-18 as DEF and guides; ended with its session before the ECO finished),-,-,-,-,-,-,-,-,release_1_4.rst
ci-19,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,.ci/run at 519dd52 in a fresh clone beside the checkout on 4 threads (ci: 17 passed; lock passed; 1900 s),-,-,-,-,-,-,-,-,release_1_4.rst
route-20,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,make signoff at 519dd52 in a fresh clone then signoff --release (release 1.4 run; SIGNOFF PASS; every own check passed; rc 0 in 7843 s; views equal to route-18's),18.8,0.0,9.2,0,0,8027.7,57514,0.91,route-20_release.txt
ci-20,RTL of 6b20c7e (gated register files and qualified enables),3,ABC &nf map,.ci/run at a69b9a5 in a fresh clone beside the checkout with empty build and home folders (ci: 17 passed; lock passed; 1056 s),-,-,-,-,-,-,-,-,release_1_4.rst
