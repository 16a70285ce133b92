Runs
====

Each row is one run of the flow that decided something. Setup WNS and TNS
are at the slow corner in mode func, hold at the worse of the two corners,
all with ideal clocks until a clock tree is built and on sign-off's
extraction once routed. Area is the standard-cell area without fill at the
stage reached. The records of this page's runs are the files beside it.
``signoff.csv`` is generated: ``signoff run --record`` writes it from
``make signoff``, and the copy here holds the release 1.3 run's figures of
both levels.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
   * - quad-place-1
     - qam_quad
     - a307f39
     - placement
     - +0.08
     - 0
     - -0.41
     - not run
     - not run
     - 632,576
   * - quad-place-2
     - qam_quad
     - af564f3
     - placement
     - +0.17
     - 0
     - -0.47
     - not run
     - not run
     - 401,552
   * - bank-place-1
     - qam_bank
     - 669d2e7
     - placement
     - +0.16
     - 0
     - +0.05
     - not run
     - not run
     - 478,029
   * - quad-place-3
     - qam_quad
     - 81462c0
     - placement
     - +0.63
     - 0
     - -0.46
     - not run
     - not run
     - 412,157
   * - qam_quad-final
     - qam_quad
     - 0aedcf4
     - routed, GDS, sign-off
     - +0.536
     - 0
     - +0.035
     - 0
     - 0
     - 451,310
   * - qam_quad-final-2
     - qam_quad
     - 6caef2b
     - routed at the frozen outline, GDS, sign-off
     - +0.652
     - 0
     - +0.024
     - 0
     - 0
     - 451,388
   * - qam_quad-eco-trial
     - qam_quad
     - 6737c7c
     - routed, electrical and slack read by sign-off only
     - met
     - 0
     - -0.002
     - 0
     - not run
     - not measured
   * - qam_bank-route-1
     - qam_bank
     - 95b7bf6
     - routed at the old outline, no GDS
     - met (flow reading)
     - 0
     - -0.06 (TNS)
     - 0
     - 0 (router)
     - not measured
   * - qam_bank-final-1
     - qam_bank
     - 4a8bb4a
     - routed at the frozen outline, GDS, sign-off twice
     - -0.035
     - -0.035
     - -0.068
     - 3, then 0
     - 0
     - TBD_AREA
   * - qam_bank-eco-1
     - qam_bank
     - ed68829
     - route ECO, GDS, sign-off, taken back
     - -10.303
     - 1,981
     - -1.465
     - 1, then 0 by detours
     - not read
     - not measured
   * - make-signoff-1
     - both
     - 0abeb8f (quad), 4a8bb4a (block)
     - clean clone to GDS, sign-off, own checks
     - +0.469 / -0.639
     - 0 / -1.123
     - -0.024 / -0.023
     - 0
     - 0
     - 451,764 / 534,905
   * - bank-eco-1
     - qam_bank
     - fdc9924 RTL, c146f81 flow
     - route ECO, sign-off timing and routing checks
     - -0.206
     - not read
     - -0.030
     - 0
     - DRC ended in an error (a deck killed)
     - not read
   * - make-signoff-3
     - qam_quad
     - 87632a1
     - sign-off, PASS
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - make-signoff-3
     - qam_bank
     - 87632a1, 158bbe8, ef9bac7
     - route ECO, router crash
     - -13.68 before the ECO (flow's extraction, u_quad2 clock pin 1.8 ns late)
     - not read
     - -1.10 before the ECO
     - 0
     - not run
     - not read
   * - bank-route-2
     - qam_bank
     - 3d30e46 (flow tried before that commit)
     - GDS, sign-off timing only
     - +0.156
     - 0
     - -0.067 (one-pass ECO)
     - 0
     - not run
     - not read
   * - make-signoff-4
     - qam_quad
     - 3d30e46
     - sign-off, PASS
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - make-signoff-4
     - qam_bank
     - 3d30e46
     - sign-off, FAIL
     - +0.156
     - 0
     - -0.067
     - 0
     - 0
     - 542,810
   * - make-signoff-5 (release 1.0)
     - qam_quad
     - d3ebd61
     - sign-off, PASS
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - make-signoff-5 (release 1.0)
     - qam_bank
     - d3ebd61
     - sign-off, FAIL
     - -0.007
     - -0.007
     - +0.060
     - 0
     - 0
     - 545,683
   * - bank-eco-2 (make-signoff-5's first route)
     - qam_bank
     - 715b2e6
     - route ECO, both passes
     - +0.051 (fresh extraction, not sign-off)
     - 0
     - +0.048
     - 0
     - 0 (router)
     - not read
   * - bank-tree-1, dev10b
     - qam_bank
     - fa4dd31 (flow)
     - route ECO, sign-off timing only
     - -0.082
     - -0.082
     - +0.077
     - 0
     - 0 (router)
     - 548,020
   * - bank-tree-1, dev12
     - qam_bank
     - cb88674
     - global route
     - +0.12 (guides)
     - 0
     - -0.26 (guides)
     - 0
     - not run
     - 549,731
   * - bank-tree-1, dev10d
     - qam_bank
     - 13e3293 (route ECO)
     - route ECO, sign-off timing only
     - -0.210
     - -0.341
     - +0.053
     - 0
     - 0 (router)
     - 548,510
   * - bank-tree-1, dev13
     - qam_bank
     - f1e3234
     - global route
     - +0.51 (guides)
     - 0
     - +0.012 (guides)
     - 0
     - not run
     - 552,042
   * - bank-tree-2, dev13
     - qam_bank
     - f1e3234
     - finished, sign-off's layout and timing checks
     - +0.141
     - 0
     - +0.052
     - 0
     - 0 (router)
     - 559,510
   * - bank-tree-2, dev14
     - qam_bank
     - 2294984 (from legalization)
     - finished, sign-off's layout and timing checks
     - +0.296
     - 0
     - +0.064
     - 0
     - 0 (router)
     - 553,610
   * - bank-tree-2, dev17
     - qam_bank
     - 2294984 with the 800 um taps hung on their tap nets (not committed)
     - finished, sign-off's layout and timing checks
     - +0.780
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 553,860
   * - bank-tree-2, dev18
     - qam_bank
     - e95df94 (from the tree, on dev14's placement)
     - tree stage
     - +0.87 (estimate)
     - 0
     - +0.03 (estimate)
     - not run
     - not run
     - not read
   * - bank-tree-2, dev19
     - qam_bank
     - e95df94 (from synthesis)
     - tree stage
     - +0.36 (estimate)
     - 0
     - +0.01 (estimate)
     - not run
     - not run
     - not read
   * - make-signoff-6
     - both
     - 1bfeb56
     - stopped in the block's route ECO (see make-signoff-7)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - make-signoff-7 (release 1.1 attempt), qam_quad
     - qam_quad
     - 2294984
     - sign-off, PASS
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - make-signoff-7 (release 1.1 attempt)
     - qam_bank
     - 2294984
     - sign-off, FAIL (electrical, clocks)
     - +0.640
     - 0
     - +0.060
     - 0
     - 0
     - 554,482
   * - bank-tree-2, dev20
     - qam_bank
     - 654b44e (from synthesis, six threads)
     - finished, sign-off's layout and timing checks, antenna fails (one net)
     - +0.868
     - 0
     - +0.035
     - 0
     - 0 (router)
     - 554,140
   * - bank-tree-2, dev20b
     - qam_bank
     - 27cadee (dev20's route ECO hold pass again)
     - finished, sign-off's layout and timing checks pass, clock tree check passes
     - +0.868
     - 0
     - +0.035
     - 0
     - 0 (router)
     - 554,150
   * - release-1.1, qam_quad
     - qam_quad
     - 27cadee (release 1.1 is f696945)
     - sign-off, PASS (release run PASS)
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - release-1.1
     - qam_bank
     - 27cadee (release 1.1 is f696945)
     - sign-off, PASS (release run PASS)
     - +0.868
     - 0
     - +0.035
     - 0
     - 0
     - 554,149
   * - release-1.2, dev21
     - qam_bank
     - dad9891 (from synthesis, six threads, on a quad routed from 566ae9b)
     - finished, sign-off's layout and timing checks, electrical fails (one pin at 304.1 fF)
     - +0.371
     - 0
     - +0.063
     - 0
     - 0 (router)
     - 552,630
   * - release-1.2, dev21b
     - qam_bank
     - b6f3169 (dev21's route ECO hold pass again)
     - route ECO hold pass and its extraction, no capacitance violation
     - +0.372 (ECO extraction)
     - 0
     - +0.058 (ECO extraction)
     - 0
     - 0 (router)
     - not read
   * - release-1.2, qam_quad
     - qam_quad
     - b6f3169 (flow stages built at 52bcd20, the same quad inputs)
     - sign-off, PASS (release run PASS)
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - release-1.2
     - qam_bank
     - b6f3169
     - sign-off, PASS (release run PASS)
     - +0.372
     - 0
     - +0.058
     - 0
     - 0
     - 552,641
   * - release-1.3, qam_quad
     - qam_quad
     - 69bf6f0 (flow stages built at b521a89, the same quad inputs)
     - sign-off, PASS (release run PASS)
     - +0.381
     - 0
     - +0.018
     - 0
     - 0
     - 453,326
   * - release-1.3
     - qam_bank
     - 69bf6f0
     - sign-off, PASS, with the own deck for TM2.bR (release run PASS)
     - +0.375
     - 0
     - +0.061
     - 0
     - 0
     - 552,635
