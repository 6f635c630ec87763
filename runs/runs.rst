Flow runs
=========

Every run that decided something, newest last in each level. Timing is
at the slow corner (setup) and the fast corner (hold). Up to detailed
placement it uses placement parasitics and ideal clocks, and hold is
before any repair. From the clock tree on, clocks are propagated and hold
is after repair; routed figures are from the sign-off run where one was
made.

=============================  ===================  =========  =========  =======  ========  =====  =================================
Run                            Stage reached        WNS (ps)   TNS (ps)   Hold     Overflow  DRC    Area
=============================  ===================  =========  =========  =======  ========  =====  =================================
tile, LANES 32 (tile_lanes)    synthesis            n/a        n/a        n/a      n/a       n/a    84,405 cells, 9,582 um2
tile, LANES 16 (tile_lanes)    synthesis            n/a        n/a        n/a      n/a       n/a    42,436 cells, 4,830 um2
tile, one slot (tile_place)    detailed placement   -3.2       -29.0      -0.5     not run   n/a    5,139 um2, 63.0% of 130.9 x 65.3
tile, gate (tile_gate)         stopped in stitch    n/a        n/a        n/a      n/a       n/a    384 flops with a tied clock
tile, two slots (tile_place)   detailed placement   -5.3       -19.7      -0.5     not run   n/a    5,499 um2, 63.1% of 135.2 x 67.5
tile, final (tile_place)       detailed placement   -3.5       -17.3      -0.5     not run   n/a    5,492 um2, 63.0% of 135.2 x 67.5
tile, gate (tile_gate)         global placement     passed     passed     n/a      n/a       n/a    SIGNOFF PARTIAL, 5 of 5 passed
top, macros (top_floorplan)    macro placement      n/a        n/a        n/a      n/a       n/a    MPL-0065
top, grid (top_floorplan)      power grid           n/a        n/a        n/a      n/a       n/a    PDN-0179
top, constraints (top_floor.)  macro placement      n/a        n/a        n/a      n/a       n/a    STA-0562
top, first (top_place)         detailed placement   -28.0      -39.9      +0.9     not run   n/a    14,137 um2, 23.0% of the spine
top, final (top_place)         detailed placement   +4.6       0          +15.1    not run   n/a    14,318 um2, 23.3% of the spine
top, early (top_place)         global placement     n/a        n/a        n/a      n/a       n/a    sdc fails: ports without limits
tile, clock tree (tile_route)  clock tree           -0.3       -0.4       +10.0    n/a       n/a    2,269 hold buffers
tile, routed (tile_route)      detailed route       -2.2       -4.7       +5.5     0         0      48,663 cells, 66.9% of the rows
tile, sign-off (tile_route)    sign-off             -2.2       -4.7       +5.7     0         0      SIGNOFF FAIL: setup/func/SS
tile, ECO (tile_route)         sign-off             +3.6       0          +5.7     0         0      SIGNOFF PASS, 6 cells to SLVT
top, clock tree (top_route)    clock tree           -6.0       -6.0       +10.0    n/a       n/a    16,165 hold buffers, 336 ps skew
top, route 1 (top_route)       global route         n/a        n/a        n/a      31,736    n/a    stopped: M7 closed over tiles
top, route 2 (top_route)       global route         +0.6       0          +10.0    0         n/a    2,730 hold buffers
top, route 2 (top_route)       detailed route 0     n/a        n/a        n/a      0         45431  stopped in iteration 1
top, route 3 (top_signoff)     detailed route 30    n/a        n/a        n/a      0         5      8,754 s, net383 over u_qm2's tile
top, sign-off (top_signoff)    sign-off             -70.1      n/a        -15.1    0         5      SIGNOFF FAIL: 8 checks, 2 open
top, rebuild a (top_rebuild)   detailed placement   -35.6      -151.1     -11.1    not run   n/a    14,400 um2, 12.4% of 116,517 um2 rows
top, rebuild a (top_rebuild)   clock tree           -85.9      -1,457     +10.0    n/a       n/a    11,994 hold buffers
top, rebuild a (top_rebuild)   global route         n/a        n/a        n/a      n/a       n/a    stopped: DRT-0073 at two tile pins
top, rebuild b (top_rebuild)   detailed placement   -30.2      -138.0     -11.0    not run   n/a    14,421 um2, 12.4% of 116,517 um2 rows
top, rebuild b (top_rebuild)   clock tree           -63.7      -347.8     +10.0    n/a       n/a    6,926 hold buffers
top, rebuild b (top_rebuild)   global route         n/a        n/a        n/a      n/a       n/a    stopped: DRT-0073, view of synthesis
top, rebuild c (top_rebuild)   detailed placement   -13.0      -81.2      -12.8    not run   n/a    14,331 um2, 12.3% of 116,517 um2 rows
tile, rebuilt (top_rebuild)    sign-off             +1.6       0          +6.9     0         0      SIGNOFF PASS, 8 cells to SLVT
top, rebuild d (top_rebuild)   detailed placement   -13.8      -41.0      -14.6    not run   n/a    104,202 cells, 12.0% SLVT
top, rebuild d (top_rebuild)   clock tree           -66.2      -395.9     +10.0    n/a       n/a    10,750 hold buffers; gate enable
top, rebuild e (top_rebuild)   detailed placement   -15.4      -20.4      -14.8    not run   n/a    100,088 cells, select copies
top, rebuild e (top_rebuild)   clock tree           0          0          +10.0    n/a       n/a    10,110 hold buffers
top, rebuild e (top_rebuild)   global route         n/a        n/a        n/a      10,933    n/a    stopped: M7 halved over tiles
top, rebuild f (top_rebuild)   detailed placement   -1,870     n/a        -6.4     not run   n/a    stopped: spread placement
top, rebuild h (top_rebuild)   detailed placement   0.0        0.0        -11.3    not run   n/a    100,149 cells, 15.7% SLVT
top, rebuild h (top_rebuild)   clock tree           -1.0       -1.0       +10.0    n/a       n/a    10,796 hold buffers
top, rebuild h (top_rebuild)   global route         n/a        n/a        n/a      62        n/a    stopped: GRT-0116, channel mouths
top, rebuild i (top_rebuild)   global route         n/a        n/a        n/a      0         n/a    M2 to M6 at 15%, 21 iterations
top, rebuild i (top_rebuild)   global-route repair  -50.7      -2,300     -104.4   0         n/a    stopped in hold repair
top, rebuild j (top_rebuild)   global route         -357.7     n/a        -114.4   0         n/a    no repair: long clock nets
top, rebuild k (top_rebuild)   clock tree           -29.3      -561.5     +10.0    n/a       n/a    10,289 hold buffers, nets <= 60 um
top, rebuild k (top_rebuild)   global-route repair  -49.2      -1,822     -77.8    0         n/a    hold before its repair: 1,361 ends
top, rebuild l (top_rebuild)   clock tree           -16.3      -268.4     +10.0    n/a       n/a    11,154 hold buffers, leaves 30 um
top, rebuild l (top_rebuild)   global-route repair  -59.2      -1,843     -75.7    0         n/a    stopped in hold repair
top, rebuild k (top_rebuild)   detailed route       n/a        n/a        n/a      n/a       81     crashed in iteration 14 (47.8 GB)
top, rebuild m (top_rebuild)   clock tree           0.0        0.0        +10.0    n/a       n/a    8,563 hold buffers; region roots
top, rebuild m2 (top_rebuild)  clock tree           0.0        0.0        +10.0    n/a       n/a    8,532 hold buffers; tile buffers
top, rebuild m3 (top_rebuild)  clock tree           -179.4     -28,755    n/a      n/a       n/a    stopped: 12 region roots
top, rebuild m4 (top_rebuild)  clock tree           0.0        0.0        +10.0    n/a       n/a    7,520 hold buffers; gates cloned
top, rebuild m4 (top_rebuild)  global-route repair  -60.2      -2,505     -107.0   0         n/a    hold before repair; stalls at SI
top, rebuild n (top_rebuild)   detailed placement   -881.6     -789,685   n/a      not run   n/a    stopped: units placed apart
top, rebuild n2 (top_rebuild)  detailed placement   -22.5      -236.6     -14.7    not run   n/a    99,850 cells, column slot held
top, rebuild n2 (top_rebuild)  clock tree           -93.8      -1,451     +10.0    n/a       n/a    13,026 hold buffers, flow default
top, trial t1 (top_rebuild)    clock tree           -105.9     -1,695     +10.0    n/a       n/a    5,936 hold cells, HB cells free
top, trial t2 (top_rebuild)    clock tree           -105.0     -1,684     +10.0    n/a       n/a    4,754 hold cells, chains by leaf
top, trial t3 (top_rebuild)    clock tree           -105.0     -1,684     +10.0    n/a       n/a    3,436 hold cells, memory retap
top, trial t4 (top_rebuild)    clock tree           -105.0     -1,684     +10.0    n/a       n/a    3,518 hold cells, memories ahead
top, trial t5 (top_rebuild)    clock tree           -103.7     -1,657     +10.0    n/a       n/a    3,927 hold cells, buffers 60 um
top, trial t6 (top_rebuild)    clock tree           -82.3      -1,289     +10.0    n/a       n/a    3,329 hold cells, no net repair
top, rebuild n4 (top_rebuild)  detailed placement   -23.3      -2,581     -13.7    not run   n/a    stopped: select copies merged
top, rebuild n5 (top_rebuild)  detailed placement   -18.5      -28.2      -13.4    not run   n/a    102,443 cells, 12.1% SLVT
top, rebuild n5 (top_rebuild)  clock tree           -1.1       -1.1       +10.0    n/a       n/a    2,629 hold cells
top, rebuild n5 (top_rebuild)  global-route repair  +0.04      0          +10.0    0         n/a    hold before repair -63.9 ps
top, rebuild k (top_rebuild)   detailed route       n/a        n/a        n/a      n/a       81     ended at index 13, 36.4 GB
top, rebuild k (top_rebuild)   sign-off (base)      -68.0      n/a        -40.5    n/a       81     own ECO: -47.3 and -18.9 ps
top, trial n6a (top_rebuild)   clock tree           -46.3      -51.8      +10.0    n/a       n/a    2,767 hold cells, TT slew met
top, trial n6c (top_rebuild)   clock tree           -12.5      -16.4      +10.0    n/a       n/a    47 hold cells, 117 slew pins
top, trial n6d (top_rebuild)   clock tree           -36.4      -110.0     +10.0    n/a       n/a    2,458 hold cells, TT slew met
top, trial n6e (top_rebuild)   clock tree           0.0        0.0        +10.0    n/a       n/a    2,599 hold cells, 112 slew pins
top, run n7 (top_rebuild)      global route         -43.5      -202.1     +10.0    0         n/a    2,210 slew buffers, 22 TT slew pins
top, run n7 (top_rebuild)      detailed route       n/a        n/a        n/a      n/a       4,145  stopped at index 6: M5 at tile pins
top, k ECO, leaves (top_r.)    ECO, own extraction  -30.2      -68.7      -14.1    n/a       n/a    79 clock leaves swapped
top, trial n8a (top_rebuild)   clock tree           -41.0      -81.4      +10.0    n/a       n/a    3,230 hold cells, buffer every 45 um
top, trial n8b (top_rebuild)   clock tree           -123.0     -749.6     +10.0    n/a       n/a    4,593 hold cells, buffer every 40 um
top, trial n9 (top_rebuild)    global route         n/a        n/a        n/a      648       n/a    M7 halved at pin edges: failed
top, trial n10 (top_rebuild)   global route         n/a        n/a        n/a      626       n/a    as n9 on n8a's tree: failed
top, trial n11 (top_rebuild)   clock tree           -33.6      -74.0      +2.8     n/a       n/a    1,970 hold cells, pair multicycle
top, trial n13 (top_rebuild)   clock tree           -21.0      -29.8      +2.7     n/a       n/a    2,028 hold cells, carry-select sums
top, trial n14 (top_rebuild)   clock tree           -21.0      -29.8      +2.7     n/a       n/a    read paths weighed: u_ds0 not moved
top, run n13 (top_rebuild)     global route         0.0        0.0        +10.0    0         n/a    71 TT slew pins, setup and hold met
top, trial n15 (top_rebuild)   clock tree           -47.5      -50.2      +1.5     n/a       n/a    2,998 hold cells, u_kv1/u_kv5 mirrored
top, trial n15 (top_rebuild)   global route         -39.7      -39.7      +9.2     0         n/a    43 TT slew pins, DRT started
top, trial n16 (top_rebuild)   clock tree           -6.8       -10.1      +1.7     n/a       n/a    2,079 hold cells, broadcast copies
top, trial n19 (top_rebuild)   clock tree           -48.3      -179.2     +1.5     n/a       n/a    718 hold cells, both select copies
top, trial n15 (top_rebuild)   detailed route       n/a        n/a        n/a      n/a       5,366  stopped at index 2 for n21
top, trial n21 (top_rebuild)   clock tree           -41.4      -122.8     +6.2     n/a       n/a    2,784 hold cells, 165 gated groups
top, trial n21 (top_rebuild)   global route         -7.4       -7.4       +10.0    0         n/a    1 TT slew pin, DRT started
top, trial n21 (top_rebuild)   detailed route       -85.6      n/a        -15.4    n/a       0      own extraction before the ECO, 8 threads
top, trial n21 (top_rebuild)   ECO, own extraction  -21.0      n/a        +5.0     n/a       0      1,075 SLVT, 577 RVT, 12 leaves
top, trial n21 (top_rebuild)   sign-off (no drc)    -21.0      n/a        +3.0     n/a       0      rtl, lvs, ir, electrical open
top, n21 ECO eco2 (top_r.)     ECO, own extraction  -21.0      n/a        +5.0     n/a       0      own session: lvs passes, slew 17
top, trial n22 (top_rebuild)   clock tree           -91.1      -563.5     +10.0    n/a       n/a    2,823 hold cells, word_load copies
top, trial n22 (top_rebuild)   global route         -66.7      -68.6      +10.0    0         n/a    fitted wire values, bcast_data[7]
top, trial n23 (top_rebuild)   clock tree           0.0        0.0        +10.0    n/a       n/a    1,763 hold cells, broadcast pick
top, trial n23 (top_rebuild)   global route         +0.04      0.0        +10.0    0         n/a    fitted wire values, not routed
top, trial n22 (top_rebuild)   detailed route       n/a        n/a        n/a      n/a       0      2 h 32 min on 8 threads, 37.4 GB
top, trial n22 (top_rebuild)   ECO, own extraction  +7.5       n/a        -1.2     n/a       0      58 SLVT, 697 RVT, 18 leaves
top, trial n22 (top_rebuild)   sign-off (timing)    +7.5       n/a        -6.7     n/a       0      73 SS slew pins, lvs passes
top, release build (top_r.)    placement            -43.2      -43.2      n/a      n/a       n/a    bits placed freely, commit 9946035
top, release build (top_r.)    clock tree           -125.1     -339.3     +10.0    n/a       n/a    2,976 hold cells, bcast_data[6]
top, release build (top_r.)    placement            0.0        0.0        n/a      n/a       n/a    broadcast bits fixed, ae61ea6
top, release build (top_r.)    clock tree           -14.5      -19.3      +10.0    n/a       n/a    1,954 hold cells, cand_match
top, trial r1 (top_rebuild)    clock tree           -13.4      -21.2      +10.0    n/a       n/a    region roots: north band late
top, release build (top_r.)    global route         -85.4      -85.4      +10.0    0         n/a    1,323 hold cells, late branch
top, release 0a3e9d1 (top_r.)  placement            0.0        0.0        n/a      n/a       n/a    handshake, lanes, scan margin
top, release 0a3e9d1 (top_r.)  clock tree           0.0        0.0        +10.0    n/a       n/a    961 hold cells
top, release 0a3e9d1 (top_r.)  global route         +0.85      0.0        +8.31    0         n/a    108,392 cells, 41 hold cells
top, release 0a3e9d1 (top_r.)  detailed route       n/a        n/a        n/a      n/a       0      2 h 33 min on 8 threads, 32.4 GB
top, release 0a3e9d1 (top_r.)  ECO, own extraction  +9.6       0.0        -4.9     n/a       0      LVT to RVT only, 12 hold misses
top, release 0a3e9d1 (top_r.)  ECO, own extraction  +9.6       0.0        +4.2     n/a       0      SLVT to LVT too, 3 SS slew pins
top, release 0a3e9d1 (top_r.)  repeater ECO route   n/a        n/a        n/a      n/a       598    stopped in pass 3, not used
top, release 0a3e9d1 (top_r.)  ECO, own extraction  +9.3       0.0        +5.0     n/a       0      tile tables, flat +1.6 ps setup
top, release 0a3e9d1 (top_r.)  sign-off             +9.3       0.0        +4.3     n/a       0      FAIL: rtl; electrical open
=============================  ===================  =========  =========  =======  ========  =====  =================================
