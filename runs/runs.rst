Runs
====

One row for each run that reached a stage. WNS and TNS are setup at SS (0.63 V, 100 C) with the functional constraints, 5% derates, 30 ps setup uncertainty, 10% more on the SRAM macros and scan flops and clock gates in: at placement with ideal clocks and placement parasitics, after the tree with the built tree and placement parasitics, after global routing with its estimate, and on the final layout with extracted parasitics. Hold is at FF, and hold, overflow and DRC are dashes before the clock tree and routing. Cells are placed cells without taps. A run is named by its kind and the time it started, on 2026-12-20, from ``top-0110`` on 2026-12-21, and from ``top-0023`` on 2026-12-22. An ECO round's row is the round's own extraction after its route; the final stage's rows (0.0 for met) are its own extraction; the top's detailed-route row is the first ECO round's extraction of the routed database, before repair.

=============== ========= ========== ================ ============ ============ ========= ====== ========== ====== ===================
Run             Commit    Level      Stage            WNS (ps)     TNS (ps)     Failing   Hold   Overflow   DRC    Cells, utilization
=============== ========= ========== ================ ============ ============ ========= ====== ========== ====== ===================
place-0030      (tree)    drf_slice  placement        -70.1 (1)    -901         25        --     --         --     34,438, 51.9%
place-0030      (tree)    drf_ctrl   placement        -112.9 (1)   -32,385      425       --     --         --     26,461, 54.9%
place-0030      (tree)    drf_top    placement        -1,168 (2)   -19,255      24        --     --         --     19,669, 68.6%
place-0115      (tree)    drf_slice  placement        -3.1 (3)     -8.4         11        --     --         --     34,683, 52.2%
place-0115      (tree)    drf_ctrl   placement        -64.5 (3)    -16,963      534       --     --         --     28,730, 55.8%
ctrl-round3     d6ccb16   drf_ctrl   placement        -1.2         -2.1         4         --     --         --     28,121, 53.4%
ci-0242         ec49d36   drf_slice  global place.    --           --           --        --     --         --     35,146 (synthesis)
place-0254      ec49d36   drf_slice  placement        0.0          0.0          0         --     --         --     36,586, 52.0%
place-0254      ec49d36   drf_ctrl   placement        0.0          0.0          0         --     --         --     27,511, 53.0%
place-0254      ec49d36   drf_top    placement        -339.7       -4,748       44        --     --         --     19,692, 68.6%
place-0328      8dbe849   drf_ctrl   placement        -1.2         -1.2         1         --     --         --     27,351, 52.8%
place-0328      8dbe849   drf_top    placement        -339.0       -4,790       45        --     --         --     20,026, 68.6%
place-0632      fde09be   drf_slice  placement        0.0          0.0          0         --     --         --     36,586, 52.0%
place-0632      fde09be   drf_ctrl   placement        -3.6         -23.7        23        --     --         --     27,743, 53.5%
place-0632      fde09be   drf_top    placement        -33.6        -48.4        2         --     --         --     19,468, 68.6%
place-0930      7859739   drf_slice  placement        0.0          0.0          0         --     --         --     36,586, 52.0%
place-0930      7859739   drf_ctrl   placement        -3.6         -23.7        23        --     --         --     27,743, 53.5%
place-0930      7859739   drf_top    placement        -43.5        -43.5        1         --     --         --     19,619, 68.6%
place-1112      e1e8c74   drf_slice  placement        -2.2         -8.7         7         --     --         --     37,688, 51.7%
place-1112      e1e8c74   drf_ctrl   placement        -4.5         -33.4        20        --     --         --     27,310, 52.8%
route-1156      (tree)    drf_slice  clock tree       -20.7        -353         --        +5.0   --         --     --
route-1156      (tree)    drf_slice  global route     -37.6        -1,262       --        -14.6  0          --     --
route-1156      (tree)    drf_slice  final            -61.5        -2,701       --        -9.4   0          0      54% routed
route-1156      (tree)    drf_ctrl   clock tree       -29.6        -513         --        +5.0   --         --     --
route-1156      (tree)    drf_ctrl   global route     -53.8        -1,681       --        +0.5   0          --     --
route-1156      (tree)    drf_ctrl   final            -54.7        -2,368       --        0.0    0          0      57% routed
signoff-1405    8d2ac81   drf_top    placement        -25.6        -56.6        4         --     --         --     19,848, 68.6%
signoff-1405    8d2ac81   drf_top    clock tree       -92.5        -9,425       --        +5.0   --         --     --
signoff-1405    8d2ac81   drf_top    global route     --           --           --        --     17,323     --     stopped
top-1440        30083b4   drf_top    placement        -12.6        -13.6        2         --     --         --     19,251, 65.9%
top-1440        30083b4   drf_top    clock tree       -171.6       -24,249      --        +5.0   --         --     --
top-1440        30083b4   drf_top    global route     -166.2       -30,131      --        +5.0   0          --     --
top-1512        1df2dea   drf_top    clock tree       -307.1       -31,473      --        +5.0   --         --     --
top-1512        1df2dea   drf_top    global route     -528.3       -49,597      --        +5.0   0          --     --
top-1610        1669c25   drf_top    final            -448.6       -38,682      --        -9.0   0          0      24,920, 66% routed
eco-1700        (tree)    drf_ctrl   ECO round        -36.6        -1,674       --        -2.9   --         0      57% routed
parts-2201      (tree)    drf_ctrl   global route     -3.0         -4.2         --        +5.0   0          --     27,256, 52.8% placed
parts-2224      (tree)    drf_slice  global route     +3.7         0            0         +5.0   0          --     31,063, 51.3% placed
place-2320      a608aea   drf_slice  placement        0.0          0.0          0         --     --         --     31,063, 51.3%
place-2320      a608aea   drf_ctrl   placement        -1.0         -1.9         4         --     --         --     27,256, 52.8%
clock-2316      ae34146   drf_slice  clock tree       -29.8        -1,114       --        +4.0   --         --     --
clock-2316      ae34146   drf_slice  global route     -36.0        -1,868       --        +4.7   0          --     --
clock-2316      ae34146   drf_ctrl   clock tree       -33.3        -643         --        +4.9   --         --     --
clock-2316      ae34146   drf_ctrl   global route     -61.8        -1,591       --        +4.1   0          --     --
ctrl-2336       2c88d06   drf_ctrl   placement        -2.7         -11.0        11        --     --         --     27,227, 52.7%
top-early-2340  a608aea   drf_top    placement        0.0          0.0          0         --     --         --     19,148, 65.9%
route-2345      7310d5f   drf_slice  clock tree       -4.8         -4.8         1         +5.0   --         --     --
route-2345      7310d5f   drf_slice  global route     +0.6         0            0         +5.0   0          --     --
route-2345      7310d5f   drf_slice  final            0.0          0            0         -2.9   --         0      53% routed
route-2345      7310d5f   drf_ctrl   clock tree       -1.6         -2.5         --        +4.9   --         --     --
route-2345      7310d5f   drf_ctrl   global route     -21.4        -116.9       --        +5.0   0          --     --
route-2345      7310d5f   drf_ctrl   final            -7.6         -140.8       --        0.0    --         0      56% routed
top-0110        770c067   drf_top    clock tree       +0.6         0            0         +5.3   --         --     --
top-trial-0424  (tree)    drf_top    placement        +18.8        0            0         --     --         --     --
top-trial-0424  (tree)    drf_top    clock tree       +1.6         0            0         +5.1   --         --     --
top-trial-0424  (tree)    drf_top    global route     +0.5         0            0         +5.0   0          --     --
eco-0440        4773143   drf_ctrl   ECO round 1      -19.7        -1,110       --        +4.9   --         0      --
eco-0440        4773143   drf_ctrl   ECO round 2      -7.3         -44.8        17        +5.0   --         0      --
eco-0440        4773143   drf_slice  ECO round 1      +14.7        0            0         +4.4   --         0      --
eco-0440        4773143   drf_slice  ECO round 2      +14.6        0            0         +5.0   --         0      --
top-0552        288a269   drf_top    clock tree       +4.9         0            0         +5.1   --         --     --
top-0552        288a269   drf_top    global route     +7.6         0            0         +5.0   0          --     66%
eco-0600        4f3e4f3   drf_ctrl   ECO round 3      -5.1         -7.7         5         +5.0   --         0      --
eco-0600        4f3e4f3   drf_slice  ECO round 3      +13.5        0            0         -1.8   --         0      --
eco-0645        e98a4e4   drf_ctrl   ECO round 4      +4.0         0            0         +5.0   --         0      --
eco-0650        e98a4e4   drf_slice  ECO round 4      +14.6        0            0         +5.1   --         0      --
final-0722      e98a4e4   drf_ctrl   final            0.0          0            0         0.0    --         --     --
final-0722      e98a4e4   drf_slice  final            0.0          0            0         0.0    --         --     --
top-0552        288a269   drf_top    detailed route   -47.9        -182.4       --        -13.4  --         0      --
top-0915        7047f6a   drf_top    placement        +2.7         0            0         --     --         --     --
top-0915        7047f6a   drf_top    global route     +9.6         0            0         +5.0   0          --     --
top-0915        7047f6a   drf_top    detailed route   -39.3        -1,246       --        -1.7   --         0      --
top-eco-1000    481462b   drf_top    ECO round 1      +16.3        0            0         +4.3   --         0      --
top-eco-1000    481462b   drf_top    ECO round 2      +16.5        0            0         +5.1   --         0      --
top-final-1059  ad04699   drf_top    final            0.0          0            0         0.0    --         --     --
top-timing-1130 ad04699   drf_top    sign-off timing  met          0            0         -23.8  --         --     -- (4)
top-eco-1242    7a236c8   drf_top    ECO round 3      +16.4        0            0         +1.7   --         --     --
eco-rev-1215    7a236c8   drf_ctrl   revision rnd 1   -14.6        --           --        +0.3   --         --     -- (5)
eco-rev-1254    (tree)    drf_ctrl   revision rnd 2   +0.8         0            0         +1.9   --         --     -- (5)
eco-rev-1254    (tree)    drf_ctrl   revision rnd 3   +4.0         0            0         +2.0   --         --     -- (5)
ci-1330         2b7c265   drf_slice  global place.    --           --           --        --     --         --     --
clean-1356      9b8cb71   drf_slice  clock tree       -4.8         -4.8         1         +5.0   --         --     --
clean-1356      9b8cb71   drf_slice  global route     +0.6         0            0         +5.0   0          --     --
clean-1356      0bad3ae   drf_slice  detailed route   +15.2        0            0         -2.9   --         0      --
clean-1356      0bad3ae   drf_slice  ECO round 1      +15.1        0            0         +4.5   --         0      --
clean-1356      0bad3ae   drf_slice  ECO round 2      +15.1        0            0         +5.1   --         0      --
clean-1356      0bad3ae   drf_slice  ECO round 3      +14.0        0            0         +4.1   --         0      -- (6)
clean-1356      9b8cb71   drf_ctrl   clock tree       -1.6         -2.5         --        +4.9   --         --     --
clean-1356      9b8cb71   drf_ctrl   global route     -21.4        -116.9       --        +5.0   0          --     --
clean-1356      0bad3ae   drf_ctrl   detailed route   -7.6         -140.8       60        +1.7   --         0      --
clean-1356      0bad3ae   drf_ctrl   ECO round 1      -10.7        --           77        +4.9   --         0      --
clean-1356      0bad3ae   drf_ctrl   ECO round 2      -0.3         --           1         +4.9   --         0      --
clean-1356      0bad3ae   drf_ctrl   ECO round 3      +4.9         0            0         +5.2   --         0      --
ctrl-final-1736 2c38012   drf_ctrl   ECO round 4      +4.9         0            0         +5.2   --         0      no change
ctrl-final-1736 2c38012   drf_ctrl   final            0.0          0            0         0.0    --         --     --
signoff-1753    2c38012   drf_ctrl   sign-off         +5.7         0            0         +4.9   --         0      29,138, 56.5%
ci-1404         8b009de   drf_slice  global place.    --           --           --        --     --         --     --
clean-1828      3593231   drf_ctrl   ECO round 1      -11.7        --           33        +5.0   --         0      --
clean-1828      3593231   drf_slice  ECO round 1      +15.1        0            0         +4.5   --         0      --
ci-1829         1d4dd62   drf_slice  global place.    --           --           --        --     --         --     --
clean-1938      d77073f   drf_ctrl   ECO round 2      +2.0         0            0         +5.0   --         0      --
clean-1938      d77073f   drf_ctrl   ECO round 3      +2.1         0            0         +5.1   --         0      --
clean-1938      d77073f   drf_ctrl   ECO round 4      +2.1         0            0         +5.1   --         0      no change
clean-1938      d77073f   drf_ctrl   final            0.0          0            0         0.0    --         --     --
signoff-2051    d77073f   drf_ctrl   sign-off         +2.1         0            0         +5.1   --         0      22,732 (7)
clean-1938      d77073f   drf_slice  ECO round 2      +15.1        0            0         +5.1   --         0      --
clean-1938      d77073f   drf_slice  ECO round 3      +14.0        0            0         +4.1   --         0      --
top-2110        d77073f   drf_slice  ECO round 4      +15.0        0            0         +5.1   --         0      --
top-2110        d77073f   drf_slice  final            0.0          0            0         0.0    --         --     --
signoff-2159    d77073f   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      24,011 (7)
top-gr-2301     (tree)    drf_top    global route     +0.7         0            0         +5.1   0          --     66%
top-2312        17655dd   drf_top    detailed route   -29.9        -725.3       74        -2.0   --         0      -- (8)
ctrl-eco-2051   d77073f   drf_ctrl   revision rnd 1   -9.3         -29.1        4         +2.0   --         0      -- (5)
ctrl-eco-2051   d77073f   drf_ctrl   revision rnd 2   +1.6         0            0         +2.0   --         0      -- (5)
ctrl-eco-2315   17655dd   drf_ctrl   revision rnd 3   +1.6         0            0         +2.0   --         0      no change (5)
slice-eco-2224  d77073f   drf_slice  revision rnd 1   -4.5         -7.9         6         -39.8  --         0      -- (5)
slice-eco-2224  17655dd   drf_slice  revision rnd 2   -32.1        -1,042.7     74        -28.4  --         0      -- (5)
slice-eco-0035  86b70a6   drf_slice  revision rnd 1   +11.2        0            0         -0.9   --         0      -- (5)
slice-eco-0035  86b70a6   drf_slice  revision rnd 2   +8.5         0            0         -29.1  --         0      -- (5)
top-0023        629bf09   drf_top    ECO round 1      +8.7         0            0         -3.8   --         0      --
top-0023        629bf09   drf_top    ECO round 2      +8.9         0            0         +2.7   --         0      --
top-0326        1774aec   drf_top    ECO round 3      -63.1        -17,526.8    721       -3.1   --         0      -- (9)
top-0427        ca969b3   drf_top    ECO round 3      +8.9         0            0         +4.7   --         0      --
slice-eco-0339  4ba5646   drf_slice  revision rnd 1   +14.7        0            0         -1.1   --         0      -- (5)
slice-eco-0339  4ba5646   drf_slice  revision rnd 2   +7.0         0            0         +0.8   --         0      -- (5)
top-0427        ca969b3   drf_top    ECO round 4      --           --           --        --     --         0      -- (10)
signoff-0627    ca969b3   drf_top    sign-off         -0.5         -0.5         1         +2.2   --         --     -- (10)
slice-eco-0339  ca969b3   drf_slice  revision rnd 3   --           --           --        --     --         0      -- (5)
signoff-0607    ca969b3   drf_slice  revision s-off   +2.2         0            0         +1.0   --         0      -- (5)
clean-0920      1ad4fe3   drf_slice  detailed route   +15.2        0            0         -2.9   --         0      --
clean-0920      1ad4fe3   drf_slice  ECO round 3      +14.0        0            0         +4.1   --         0      --
clean-0920      1ad4fe3   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      PASS (11)
clean-0920      1ad4fe3   drf_ctrl   detailed route   -7.6         -140.8       60        +1.7   --         0      --
clean-0920      1ad4fe3   drf_ctrl   ECO round 3      +2.1         0            0         +5.1   --         0      --
clean-0920      1ad4fe3   drf_ctrl   sign-off         +2.1         0            0         +5.1   --         0      PASS (11)
clean-0920      1ad4fe3   drf_ctrl   revision s-off   +1.6         0            0         +0.8   --         0      PASS (5) (11)
clean-0920      1ad4fe3   drf_slice  revision s-off   +2.2         0            0         +1.0   --         0      OPEN (5) (11)
clean-0920      1ad4fe3   drf_top    detailed route   -29.9        -725.3       74        -2.0   --         0      -- (11)
clean-0920      1ad4fe3   drf_top    ECO round 1      +8.7         0            0         -3.8   --         0      --
clean-0920      1ad4fe3   drf_top    ECO round 2      +8.9         0            0         +2.7   --         0      --
clean-0920      1ad4fe3   drf_top    ECO round 3      +8.9         0            0         +4.7   --         0      --
clean-1545      4f40391   drf_slice  detailed route   +15.2        0            0         -2.9   --         0      -- (12)
clean-1545      4f40391   drf_slice  ECO round 3      +14.0        0            0         +4.1   --         0      --
clean-1545      4f40391   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      PASS
clean-1545      4f40391   drf_ctrl   detailed route   -7.6         -140.8       60        +1.7   --         0      --
clean-1545      4f40391   drf_ctrl   ECO round 3      +2.1         0            0         +5.1   --         0      --
clean-1545      4f40391   drf_ctrl   sign-off         +2.1         0            0         +5.1   --         0      PASS
clean-1545      4f40391   drf_ctrl   revision s-off   +1.6         0            0         +0.8   --         0      PASS (5)
clean-1545      4f40391   drf_slice  revision round 3 +7.1         0            0         +1.0   --         0      -- (5)
clean-1545      4f40391   drf_slice  revision s-off   +2.2         0            0         +1.0   --         0      OPEN (5)
clean-1545      4f40391   drf_top    detailed route   -29.9        -725.3       74        -2.0   --         0      -- (12)
clean-1545      4f40391   drf_top    ECO round 1      +8.3         0            0         -3.8   --         0      --
clean-1545      4f40391   drf_top    ECO round 2      +9.1         0            0         +3.2   --         0      --
clean-1545      4f40391   drf_top    ECO round 3      +9.1         0            0         +2.7   --         0      --
rgr-1925        (tree)    drf_slice  revision round 1 +10.1        0            0         -1.2   --         --     -- (13)
rgr-1925        (tree)    drf_slice  revision round 2 +10.0        0            0         +0.0   --         --     --
rgr-1925        (tree)    drf_slice  revision round 3 +15.2        0            0         -11.2  --         --     -- (13)
rgr-1925        (tree)    drf_slice  revision rnd 3 b +10.1        0            0         +1.5   --         --     -- (13)
inc-2210        dee659c   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      PASS (15)
inc-2210        dee659c   drf_ctrl   sign-off         +2.1         0            0         +5.1   --         0      PASS (15)
inc-2210        dee659c   drf_ctrl   revision s-off   +1.6         0            0         +0.8   --         0      PASS (5)
inc-2210        dee659c   drf_slice  revision round 3 +10.6        0            0         +1.9   --         0      -- (5)
inc-2210        dee659c   drf_slice  revision s-off   +7.3         0            0         +1.9   --         0      OPEN (5)
inc-2210        dee659c   drf_top    global route     +3.9         0            0         +5.6   0          --     --
inc-2210        dee659c   drf_top    detailed route   -59.7        -9,993       428       +0.4   --         0      --
inc-2210        dee659c   drf_top    ECO round 1      -3.4         --           6         -2.0   --         0      --
inc-2210        dee659c   drf_top    ECO round 2      +8.5         0            0         +5.1   --         0      --
inc-2210        dee659c   drf_top    ECO round 3      +8.9         0            0         +5.0   --         0      --
inc-2210        206d9c4   drf_top    sign-off         +8.9         0            0         +5.3   --         0      PASS
inc-2210        dee659c   drf_top    revision round 3 +10.5        0            0         +2.0   --         0      -- (5)
inc-2210        206d9c4   drf_top    revision s-off   -2.1         -4.6         3         -7.2   --         0      FAIL (5)
rev-0548        975925c   drf_slice  revision round 3 +10.4        0            0         +1.3   --         0      -- (5)
rev-0548        ed3f647   drf_slice  revision s-off   +6.3         0            0         +1.8   --         0      PASS (16)
rev-0548        975925c   drf_ctrl   revision round 3 -4.2         -23.2        8         +2.0   --         0      -- (5)
rev-0548        975925c   drf_ctrl   revision s-off   -4.1         -23.2        8         +2.0   --         0      FAIL (16)
trunk-0519      (tree)    drf_top    clock tree       +10.9        0            0         +5.2   --         --     (17)
trunk-0519      (tree)    drf_top    global route     +2.3         0            0         +5.4   0          --     --
clean-2111      72e4699   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      PASS (18)
clean-2111      80d3a8a   drf_ctrl   final            +7.9         0            0         +5.0   --         0      -- (18)
clean-2111      80d3a8a   drf_ctrl   sign-off         +5.4         0            0         +5.0   --         0      FAIL (18)
clean-2111      02c7b7a   drf_top    clock tree       +3.8         0            0         +5.1   --         --     (18)
clean-2111      02c7b7a   drf_top    global route     +6.0         0            0         +5.2   0          --     --
clean-2111      02c7b7a   drf_top    ECO round 2      +10.6        0            0         +4.6   --         0      trial (18)
clean-2111      173c99a   drf_ctrl   final            +7.9         0            0         +5.0   --         0      -- (18)
clean-2111      558cb61   drf_ctrl   sign-off         +4.6         0            0         +5.0   --         0      PASS (18)
rev-0305        d3f9f8a   drf_top    placement        +10.6        0            0         --     --         --     22,652, 66%
rev-0305        d3f9f8a   drf_top    global route     +8.7         0            0         +5.2   0          --     --
rev-0305        d3f9f8a   drf_top    ECO round 1 in   -28.7        --           297       -1.8   --         --     (19)
rev-0305        d3f9f8a   drf_top    ECO round 4 in   +6.6         0            0         +5.3   --         0      (19)
rev-0305        8adc723   drf_top    sign-off         +7.1         0            0         -3.2   --         0      FAIL (19)
rev-0305        b8ab694   drf_top    closing round    +20.2        0            0         +5.4   --         0      (19)
rev-0305        b8ab694   drf_top    sign-off         +17.8        0            0         +5.3   --         55     FAIL (19)(20)
rev-0305        8adc723   drf_slice  sign-off         +9.3         0            0         +5.1   --         0      PASS (19)
rev-0305        d3f9f8a   drf_slice  revision, s-o    +6.3         0            0         +1.8   --         0      PASS (5)(19)
rev-0305        f83891d   drf_ctrl   revision, s-o    +6.0         0            0         +2.0   --         0      OPEN (5)(19)
rev-0305        b8ab694   drf_top    revision, rd 3   -1.1         --           1         +2.1   --         0      (5)(21)
rev-0305        b8ab694   drf_top    revision, part.  +11.4        0            0         +2.1   --         --     partial (5)(21)
rev-1104        2af3a51   drf_top    placement        +10.6        0            0         --     --         --     22,652, 66%
rev-1104        2af3a51   drf_top    global route     +8.7         0            0         +5.2   0          --     --
rev-1104        2af3a51   drf_top    ECO round 1 in   -27.9        --           292       -1.8   --         --     (22)
rev-1104        2af3a51   drf_top    ECO round 4 in   +22.0        0            0         +5.1   --         0      (22)
rev-1104        2af3a51   drf_top    closing round    +22.0        0            0         +5.4   --         0      (22)
rev-1104        f750c66   drf_top    sign-off         +20.1        0            0         +5.3   --         0      PASS (22)
rev-1104        f750c66   drf_slice  revision, s-o    +7.2         0            0         +1.7   --         0      PASS (5)(22)
rev-1104        f750c66   drf_ctrl   revision, s-o    +4.6         0            0         +2.0   --         0      PASS (5)(22)
rev-1104        f750c66   drf_top    revision, rd 3   -0.4         --           1         +2.1   --         0      (5)(22)
rev-1104        f750c66   drf_top    revision, s-o    +4.2         0            0         +0.8   --         0      OPEN (5)(22)
rev-1819        3944625   drf_top    clock tree       +8.8         0            0         +4.5   --         --     (23)
rev-1819        3944625   drf_top    global route     +8.5         0            0         +5.0   0          --     --
rev-1819        3944625   drf_top    ECO round 1 in   -10.4        -36.8        5         -3.8   --         0      (23)
rev-1819        3944625   drf_top    ECO round 4 in   +0.9         0            0         +5.1   --         0      (23)
rev-1819        57cc78f   drf_top    closing round    +14.9        0            0         +5.1   --         0      (23)
rev-1819        57cc78f   drf_top    sign-off         +19.5        0            0         +4.8   --         0      PASS (23)
rev-1819        3944625   drf_top    revision, rd 3   +18.0        0            0         +4.0   --         0      stopped (5)(23)
rev-1819        21b141a   drf_top    revision, rd 3   +25.5        0            0         +2.1   --         0      (5)(23)
rev-1819        7c726ad   drf_top    revision, s-o    +19.8        0            0         +0.7   --         0      OPEN (5)(23)
eco4-0041       9db5837   drf_top    revision, rd 4   +25.4        0            0         +2.1   --         0      (5)(24)
eco4-0041       dd1e908   drf_top    revision, s-o    +19.5        0            0         +1.8   --         0      PASS (5)(24)
=============== ========= ========== ================ ============ ============ ========= ====== ========== ====== ===================

(12) Run ``clean-1545`` is ``make -k -j2 THREADS=7 signoff`` on a clean clone of commit 4f40391 with an empty build folder, on a new machine, begun at 15:44 on 2026-12-22. Every stage of every level ran at that one commit. The partitions' rows, base and revision, equal clean-0920's to the 0.1 ps, and the sign-off command wrote the same figures into ``signoff.csv``. The top's rounds ran commit 08827a6's halfway repeater for the first time: 17, 24 and 19 repeaters, and 34, 35 and 26 pins over 120 ps after the rounds (``top-setup.rst``). The fourth round, the top's final stage and sign-off, the top's revision and the own checks were still running when this was written.

(13) Run ``rgr-1925`` is the slice's three revision rounds in a scratch folder (a clone of main, with clean-1545's base layout, its first extraction and its patched constraints), with the resistance-aware incremental global route in the slice's revision. Pins over 90 ps after the rounds: 96, 6 and 5, against 134, 15 and 11 in clean-1545. Its third round took the clock buffer ``clkbuf_4_2__f_clk_slice`` from BUFx12f to BUFx24; the router routed its net again, and 23 hold endpoints failed (-11.15 ps). The third round was run again with a clock cell keeping its size in the last round (round 3 b in ``eco.rst``): 4 pins over, nothing failing.

(14) Runs ``topfix-2118`` and ``topfix-2118b`` are the top's first revision repair step (``eco/eco.tcl`` with ``ECO_STEP=repair``, seven threads) in a scratch folder on clean-1545's inputs for that step (the top's final layout, its extraction, the partitions' revision views), with commits daf0350 and c4a665a. The first stopped with ``FLW-0074``; the second ended normally (``top-setup.rst``). No route followed.

(15) Run ``inc-2210`` is ``make signoff`` on a clean clone of commit f5215f6 (``/var/cache/mirach-rf/src2``), brought to commit dee659c at 22:20, before any step that reads the one file changed between them (``eco/eco.tcl``, read by the revisions only), and to commit 206d9c4 (``signoff/pending`` only) before the top's sign-off. Its build folder was a copy of clean-1545's without the sign-off folder, so a stage whose inputs' content was unchanged was kept. The partitions' ECO rounds ran again (``flow/eco.tcl`` had changed in daf0350 and c4a665a) and wrote databases, netlists, parasitics and pictures byte for byte equal to clean-1545's; control's revision came out equal too. The make command was stopped and started again three times to order its jobs: with three jobs the router sessions (12 to 18 GB each) took more than the machine's 47 GB, and the kernel stopped a scratch route; with two, the partitions' revision and sign-off jobs held both slots while the top waited. The top's chain then ran as one ``make -j1 THREADS=7`` and the partitions' revisions and sign-offs as another, and the top's sign-off and own checks after both. Each level's rows give the round's own extraction (``FLW-0057``) or the sign-off command's figures; the top's fourth round, with no pin over the limit and setup met before it, added 2 hold buffers and nothing else.

(16) Run ``rev-0548`` is the three revisions again, on a clean clone of commit 975925c in inc-2210's build folder, so that every base stage was kept and only the revisions ran (``runs/eco.rst``, "The revisions in run rev-0548"); begun 05:48 on 2026-12-23. The slice's sign-off first failed on a stale pending row only and ran again at commit ed3f647. The revisions' round rows are the route session's own report, which still reads the constraints before its extraction; ``runs/eco.rst`` gives the figures as the next round reads them.

(17) Run ``trunk-0519`` is a trial of the top's base in a scratch folder (``/var/cache/mirach-rf/clean3``, the partitions' base layouts of inc-2210) with the trunk's repeaters at most 100 um apart instead of 160 um (``clock_repeater_distance`` in ``flow/drf_top.tcl``), from synthesis to global route and then through detailed routing (``runs/top-setup.rst``). Its tree stage put the slices' clock pins at 226.0 to 229.7 ps at SS by the placement estimate (211.7 to 224.3 ps in inc-2210).

(1) Flops behind always-enabled clock gates were not timed: OpenSTA drops an ASAP7 ICG's clock arc once its enable is tied high. The flow now reads library copies without those arc conditions (``flow/kit.tcl``).

(2) The partitions' timing views were written from their unbuffered placed netlists, with clock latencies of 1.0 to 1.8 ns. From ``place-0254`` on, each view is written after a trial clock tree in that corner's own session.

(3) The flow's library copies and its timing repair were added while these runs were under way, so which flops they timed is not certain. They are not comparable with ``place-0254``.

(4) The sign-off command's slack item on the top's final layout (``top-timing-1130``, ``runs/top-setup.rst``): setup met in both modes; the hold figure is shift mode's at FF, on the one failing endpoint (``rst_n`` to the reset synchronizer's first stage), -32.1 ps at SS.

(5) The next stepping's revision, timed with its own constraints: hold is the slack with 10 ps of hold uncertainty at FF, and the slew limit is 90 ps (``runs/eco.rst``).

(6) Two pins over the 120 ps limit (133.1 ps at most) after the third round, which led to commits 7d5ba4a and 3593231 (``runs/eco.rst``); the fourth round was stopped. Run ``clean-1828`` runs every ECO round of both partitions again at commit 3593231.

(7) Cells as the sign-off command's size check counts them, buffers and ties aside.

(8) By the first ECO round's extraction of the routed database, before repair, with 223 pins over 120 ps (484.1 ps at ``u_gate_core.u_icg/ENA``, many of them long wires that the global-route stage's slew repair, on the placement estimate, did not see). The router ended with 0 violations after 56 minutes. That first round moved 15 single-load crossing repeaters onto their next repeater; it was stopped, commit 629bf09 keeps such drivers in place, and run top-0023 runs the top's rounds again.

(9) The third round moved the trunk's root buffer 76 um from the clock pin (``runs/top-setup.rst``); commit ca969b3 keeps a buffer that drives other clock buffers in place, and run top-0427 ran the round again.

(10) The fourth round moved ``place9959`` towards its loads, and its input net's slew rose from 208.4 to 325.9 ps; the round's own extraction was not read into this table, and the sign-off command's figures on the final layout (run signoff-0627, ``signoff.rst``) stand for it. Commit 1162b0d makes the last round move nothing.

(11) Run ``clean-0920`` is ``make -k -j2 THREADS=7 signoff`` on a clean clone of commit 1ad4fe3 with an empty build folder, on a new machine, begun at 09:44 on 2026-12-22. Every stage of every level ran at that one commit. Control's base reached its final layout at 10:55, and the sign-off command gave SIGNOFF PASS on control's base, the slice's base and control's revision, and SIGNOFF OPEN on the slice's revision (electrical: 11 pins over 90 ps at SS, worst ``place13619/A`` at 120.5 ps). Each partition's figures equal those of its layout of record to the 0.1 ps (signoff-2051, signoff-2159, signoff-2338), and the top's rounds one to four began from the same figures as top-2312, top-0023 and top-0427 (the fourth round: setup +8.91 ps, hold +4.71 ps, 30 pins over 120 ps by the third round's extraction). Its fourth round moved nothing, under commit 1162b0d. The top's fourth-round route, final stage, sign-off and own checks were still running when this table was written.

Run ``clean-1934`` (``make -k -j2 THREADS=7 signoff`` in clean-1356's folder at commit 99e74ca) stopped at once: the slice's first ECO round of clean-1828 had been stopped while its route session wrote the extraction, after the database (``runs/eco.rst``). The extraction was written again from that database, and run ``clean-1938`` (the same command at commit d77073f) went on. It was stopped at 20:49 so that the top's chain would not wait behind control's sign-off and revision in a two-job make: the rest ran as separate makes in the same folder, one job each, for targets that no other make of the time built: ``top-2049`` and, after a stop by mistake (a kill of the other make's process group took it too), ``top-2110`` for the top's final layout, ``ctrl-eco-2051`` for control's revision, ``signoff-2051`` and ``signoff-2159`` for the partitions' sign-offs, and ``slice-eco-2224`` for the slice's revision. ``top-2110`` stopped in the top's global-route stage (GRT-0183, ``runs/top-setup.rst``); ``top-gr-2232`` to ``top-gr-2301`` are that stage run by hand on the same tree database, and ``top-2312`` (commit 17655dd) took the top on from top-gr-2301's result. ``handoff-2319`` wrote the hand-off views of both partitions' base, and ``handoff-0115`` those of control's revision.

Run ``clean-1356`` was pulled to later commits while it ran; every stage reached after a pull read the inputs of the later commit, and the rows give the commit whose scripts made each stage. Its stages up to global route reproduced route-2345's figures to the 0.1 ps.

The machine that held the build folder was replaced at about 13:50 on 2026-12-21, during top-eco-1242's fourth round and the revision's runs; every database and log of the runs above went with it. Run ``clean-1356`` (``make -k -j2 THREADS=7 signoff`` on a clean clone of commit 9b8cb71 with an empty build folder) rebuilds every level of both revisions from the start.

``(tree)`` marks a run on a working tree between commits; those rows show where the figures came from and are not reproducible from a commit. ``ctrl-round3`` ran the flow in a scratch build on the RTL of commit d6ccb16. ``place-0254`` is ``make -j 3 place THREADS=4`` from an empty build folder on a clean clone. ``place-0328`` rebuilt control, and the top on its new views, in the same folder after the fifth control scan chain (commit 8dbe849); its floorplan check passes with five chains of 870 and 871 flops. ``place-0632`` is ``make -j 2 place THREADS=4`` from an empty build folder on a clean clone of commit fde09be, with the synchronous resets, the new dispatch and allocation rules and the top's scan stage, in 23 minutes. ``place-0930`` rebuilt every level in the same clone at commit 7859739, whose flow gives the partitions' trial trees SLVT clock buffers, in 25 minutes: the partitions came out the same, and the top at -43.5 ps on one endpoint (``u_ctrl/rel_regs[0]``), within the 47 ps target with less room.

``place-1112`` placed the partitions with the RTL of commit 54fb4d3 as amended in e1e8c74 (partition gates enabled from flops, the write queue always clocked) and the macros' pins on the M4 tracks; its placement reports were written again at 14:40 from the same databases. ``route-1156`` and ``signoff-1405`` are described in ``clock-tree.rst`` and ``signoff.rst``: route-1156 started from the working tree that became commit 2cde1a3, and the partitions' tree stages were rerun by ``make`` at later commits with byte-identical results.

``top-1610`` routed the top from top-1512's global route and wrote its final layout (``clock-tree.rst``); the sign-off runs on it are in ``signoff.rst``. ``clock-2316`` took both partitions through the tree and global routing with the leaf gate copies grouped by position and the enables buffered by group, at commit ae34146 (``clock-tree.rst``). ``eco-1700`` is the ECO round of ``flow/eco.tcl`` on control's routed database, on the working tree that became commit 3d355b4 (``eco.rst``).

Records: collector count (``collectors.rst``), control timing (``control-timing.rst``), placement of every level (``placement.rst``), mutants (``mutants.rst``), continuous integration (``ci.rst``), the ECO round (``eco.rst``).

``parts-2201`` and ``parts-2224`` ran control and the slice from synthesis to global route in a separate build folder, on the working tree that became commits 490c1f2 (control's write-back pins on its south edge with 45% of the period) and 9a801a5 (the slice's one-hot selects and hits, and its registered fill). Control's write-back inputs are at +1.6 ps after global route, and the worst path is inside control (``check_valid`` to ``cmd_row``). ``place-2320`` is ``make -j 2 drf_slice-place drf_ctrl-place THREADS=3`` in the main build folder at commit a608aea, with those changes and the top's changes of the design review R16 to R18; it gave the same placements as parts-2201 and parts-2224.

``ctrl-2336`` placed control again after its ``opd_stage_ready`` pin moved to the south edge. ``top-early-2340`` placed the top with the new RTL on views written from the partitions' placed databases (``ABSTRACT_STAGE=5_place``), to judge the write-back and operand paths before the partitions were routed. ``route-2345`` took both partitions from place-2320 and ctrl-0036 through the new tree stage (leaf copies grouped by location, commit 7310d5f), global and detailed routing (slice 61 min on six threads, control 47 min on four) and the final stage, in the main build folder. The top's tree code merged later (commit 770c067) does not reach a partition, so the partitions' tree-stage stamps were refreshed by hand rather than rerun; the clock tree record gives the check behind that. ``top-0110`` is ``make drf_top-final THREADS=5`` at commit 770c067 on route-2345's views; its global route was stopped at 03:05 after 95 minutes in the setup repair without one finished pass. Before repair the global route had no overflow and setup was -195.9 ps on 173 endpoints (TNS -13,481 ps), the worst at ``u_ctrl/wb_word[13]``: the write-back data for control's scalar word leaves the south strip at the west end, under slice 0, and crosses some 400 um to control's south edge through a chain of small buffers that placement's repair had left, about 750 ps of path. Timing the top needs that path shortened in the logic first, for example control taking the scalar word one edge later.

(18) Run ``clean-2111`` lays out every level again after the arbiter's age bound, from an empty build folder on a new machine (the folder of rev-0548 was gone), in the clean clone ``/var/cache/mirach-rf/src`` with ``THREADS=7``, one make for each partition's base (``slice-2111`` from 21:11 at commit 72e4699, ``ctrl-2151`` from 21:51 at commit 80d3a8a) and the top's base on their views (``top-2355`` from 23:55 at commit 02c7b7a, with the wider M8 and M9 straps). The clone was pulled forward between the makes; a make reads the commit it starts at. A first control run, ``ctrl-2129`` at commit 8bb60ce, was stopped in its global route when the scalar store's bound was taken out. The slice's layout and sign-off figures equal inc-2210's, since its RTL is unchanged (the package's new constant is not read in the slice, and its synthesis gave the same netlist). Control met setup and hold in every ECO round and at sign-off (+5.4 / +5.0 ps), but its outline grew by nine sites with the age bound, and its sign-off failed the die area goal (8,783 um2 against 8,752 um2). Commit 173c99a keeps the outline of RTL freeze, and run ``ctrl-0011`` lays control out again with it in a second folder (``/var/cache/mirach-rf/src2``, the slice's stages copied), so that top-2355, on ctrl-2151's views, runs on as a trial of the new grid and of the drop from the bumps. The partitions' grid-stage stamps were refreshed by hand after commit 2a1b28a moved the top's strap sizes into ``flow/drf_top.tcl``: the partition part of ``flow/pdn.tcl`` is unchanged, and their floorplan stamps, which hold the netlists' content, were the same after synthesis ran again. The slice's sign-off and control's first ran in a clone without the lock folder beside it, so their lock items read N/A. Control's second (``ctrl-0011``, signed off at commit 558cb61 in ``src2``) compared the lock and gave SIGNOFF PASS, setup +4.6 ps, hold +5.0 ps, die 8,751.5 um2. Top-2355's round-2 row is the third round's input by the second round's extraction (nothing failing, no pin over the limit); the trial was in its third round at landing.

(19) Run ``rev-0305`` (2026-12-24, from 03:05) takes clean-2111's second folder on (the clean clone ``/var/cache/mirach-rf/src2`` and its build folder: the slice's stages of slice-2111, control's of ctrl-0011), pulled to commit d3f9f8a: ``make THREADS=7 drf_top-final`` (``top-0305``, the top's base on those views, with top-2355's synthesis copied in, whose stamp was the same) beside ``make THREADS=7 drf_slice-eco-final drf_ctrl-eco-final eco-views`` (the partitions' revisions). Control's revision stopped in its first route (``runs/eco.rst``, "The revisions in run rev-0305") and ran again from 05:12 at commit 8adc723. The slice's base was signed off again in this folder (``signoff-0545``, commit 8adc723), since the top's levels item reads the partitions' runs beside it; it gave the figures of slice-2111's sign-off, and this time compared the lock. The top's first sign-off (``signoff-0624``) failed hold at FF by 3.2 ps on 20 ports, and flat timing (``own-0620``) failed setup at SS by 9.4 ps on 5 endpoints; the top's closing round (commit b8ab694, ``runs/top-setup.rst``) was run by hand from 06:36, the top's ECO stamp written anew, and the final stage run by make from 07:20. The top's revision, begun at 06:23 on the first final layout, was stopped at 06:30 and begun again on the new one. Runs ``signoff-0437`` and ``signoff-0635`` are the sign-offs of the slice's and control's revisions.

(20) The sign-off command's drc on 300 of the die's 1,500 windows: 55 markers of M9.W.5 (M9 at most 2.0 um wide) on the top's 8.0 um M9 straps of commit 2a1b28a; the router reported no violation.

(21) The top's revision of run rev-0305, on the base's layout after its closing round. The round-3 row is the route session's own reading, which chooses its reference register before the extraction; the partial row is ``partial-0912``, the sign-off command with ``--only slack,electrical,clocks,frozen,equiv,levels`` (no sign-off), with 14 pins over 90 ps (``eco.rst``).

(22) Run ``rev-1104`` (2026-12-24) is in the same clean clone and build folder as rev-0305, pulled to each commit named: ``make THREADS=7 drf_top-final`` at commit 2af3a51 from 11:04 (``top-1104``, the top's base with its M9 straps at 2.0 um every 6.0 um; ``flow/drf_top.tcl`` changed, so the top ran from synthesis on; ended 13:55; the clone was pulled meanwhile to commits b0ecbd9, 45e70c3 and f750c66, which change ``eco/eco.tcl``, the sign-off configurations and ``signoff/pending``, none of them read by the base's stages), beside ``make THREADS=4 drf_ctrl-eco-final`` and ``make THREADS=4 drf_slice-eco-final`` at commit b0ecbd9 from 11:07 (the partitions' revisions with the buffer beside a driver that has no stronger size; ``eco/eco.tcl`` changed, so both ran again) and ``make THREADS=4 eco-views`` (to 12:45). Their sign-offs ran at commit f750c66 (``ctrl-eco-1245``, ``slice-eco-1245``, the top's ``signoff-1355`` and its revision's ``top-eco-1548``), and the top's revision ``make THREADS=7 drf_top-eco-final`` from 13:55 at commit f750c66. The partitions' bases are slice-2111's and ctrl-0011's, unchanged (``signoff-0545`` and ``ctrl-0011`` stand). The top's rows are each session's own reading (``top-setup.rst``, "The top's base in run rev-1104").

(23) Run ``rev-1819`` (2026-12-24) is in a second clean clone, ``/var/cache/mirach-rf/src3`` with build folder ``build3``, which holds copies of rev-1104's partition layouts, views and revisions and of their sign-offs: ``make THREADS=12 drf_top-final`` at commit 3944625 from 18:19 (``top-1819``, the top's tree built for 90 ps: trunk repeaters at most 100 um apart and the leaf-buffer step ``flow/tree_leaves.tcl``). The stages before the tree were kept from top-1104, their stamps written anew by hand with their old dates, since they read none of the changed settings. The run was stopped in its closing round at 19:44; that round ran again by hand at commit 57cc78f (SLVT twins on paths out of a partition too), and the final stage at 20:10. The sign-off ``signoff-2010`` ran at commit 57cc78f. The top's revision ran first at commit 3944625 with a 5 ps hold margin (``make THREADS=8 drf_top-eco-final``, 20:10 to 21:44; its sign-off was stopped, ``eco.rst``; its row is its third round's reading before repair, since that round's route was not read), and again at commit 21b141a with the stepping's 2 ps (``make THREADS=12 drf_top-eco-final``, 22:01 to 23:10; its row is the last round's route session); the stages before the revision were kept, their stamps written anew by hand with their old dates, since only the revision reads the changed lines. Its sign-off ``top-eco-2314`` ran at commit 7c726ad. The rows are each session's own reading (``top-setup.rst``, "The top's base in run rev-1819"); the clock-tree row is the tree stage's own, before the leaf-buffer step.

(24) Run ``eco4-0041`` (2026-12-25) is the top revision's fourth round, in rev-1819's clone and build folder, pulled to commit 9db5837: the third round's database and extraction, of the run at commit 21b141a, were renamed by hand to ``round/8_eco_3.odb`` and ``round/reports/8_eco_3_out.spef``, the names under which commit 9db5837's rule for the third round writes them from the same command on the same inputs, and ``make THREADS=12 drf_top-eco-final`` then began with the fourth round's repair (checked as the first step that it printed) and ran it and the final stage from 00:41 to 01:03. The revision's layout before the fourth round was kept in ``/var/cache/mirach-rf/keep2314``. The round-4 row is the route session's own reading; the sign-off row is ``top-eco-0108`` at commit dd1e908, which removed the electrical pending row.
