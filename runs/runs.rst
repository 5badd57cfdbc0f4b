Runs
====

Each row is one run of the flow on a committed state. Trial rows give the
flow's own figures at ss_100C_1v60 with 5% derates, 0.4 ns setup uncertainty
and ideal clocks. Sign-off rows give sign-off's extracted figures: setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Overflow is counted against the
tracks that global routing may use, which it cuts by the layer adjustments;
no edge of any run was short of real tracks. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-16
     - 6f8c523 (LANES 16)
     - detailed placement
     - +0.278
     - 0
     - -
     - -
     - -
     - 583,887
     - trial_placement.rst
   * - trial-14
     - 1a13a27 (LANES 14)
     - detailed placement
     - +0.458
     - 0
     - -
     - -
     - -
     - 560,073
     - trial_placement.rst
   * - full1
     - 3d838fa
     - full sign-off
     - -0.325
     - -2.353
     - +0.058
     - 0 edges short
     - 0
     - 585,572
     - first_signoff.rst
   * - flowfix
     - b66161e and flow changes of fb353d4
     - sign-off of slack, electrical, clocks, antenna, routing
     - +0.244
     - 0
     - +0.104
     - 0 edges short
     - 0
     - 605,646
     - first_signoff.rst
   * - clean
     - f8ede1a, clean checkout
     - make signoff
     - +0.244
     - 0
     - +0.104
     - 0 edges short
     - 0
     - 605,646
     - clean_signoff.rst
   * - final
     - e5ae93e, working tree
     - make signoff, SIGNOFF PASS
     - +0.244
     - 0
     - +0.104
     - 0 edges short
     - 0
     - 605,646
     - final_signoff.rst
   * - clean2
     - b0efde3, clean checkout
     - make signoff, SIGNOFF PASS
     - +0.244
     - 0
     - +0.104
     - 0 edges short
     - 0
     - 605,646
     - final_signoff.rst
   * - resets
     - 6a905a0, clean checkout
     - make signoff, SIGNOFF PASS, own clocks check failed
     - +0.148
     - 0
     - +0.108
     - 0 edges short
     - 0
     - 606,050
     - reset_signoff.rst
   * - clocks
     - 0e06eed, clean checkout
     - make signoff, SIGNOFF PASS, own checks passed
     - +0.180
     - 0
     - +0.102
     - 0 edges short
     - 0
     - 611,490
     - reset_signoff.rst
   * - route-rc
     - 7b9e466, THREADS=4
     - sign-off timing group
     - +0.177
     - 0
     - +0.102
     - -
     - -
     - -
     - route_correlation.rst
   * - leaf
     - e00dbdb, THREADS=4
     - sign-off timing group
     - +0.219
     - 0
     - +0.053
     - -
     - -
     - -
     - added_cells.rst
   * - lone-wire
     - 31e68bb
     - sign-off timing group
     - +0.279
     - 0
     - +0.029
     - -
     - -
     - -
     - route_correlation.rst
   * - one-neighbour
     - 09e5c03 with the kit change of 12d7629
     - sign-off timing group
     - +0.225
     - 0
     - +0.021
     - -
     - -
     - -
     - route_correlation.rst
   * - closing-1
     - 953bd9a, clean checkout
     - make signoff, SIGNOFF PASS, correlation failed
     - +0.164
     - 0
     - +0.023
     - 350 against the adjusted tracks
     - 0
     - 600,251
     - closure_signoff.rst
   * - closing
     - 1261985, clean checkout
     - make signoff, SIGNOFF PASS, every own check passed
     - +0.156
     - 0
     - +0.037
     - 694 against the adjusted tracks
     - 0
     - 601,763
     - closure_signoff.rst
   * - release
     - 39e1ce6, clean checkout
     - make signoff --release, SIGNOFF PASS, every own check passed
     - +0.156
     - 0
     - +0.037
     - 694 against the adjusted tracks
     - 0
     - 601,763
     - release_signoff.rst
   * - views-fix
     - layout of 22e3e4c, views of 4ad04d9
     - make views, sign-off's timing group, 8 of 8 checks passed
     - +0.156
     - 0
     - +0.037
     - -
     - -
     - -
     - views.rst
   * - release-1.1 (1.0)
     - 6d84ad6, clean checkout, signoff/eliasite_srch.toml
     - make signoff, SIGNOFF PASS, every own check passed
     - +0.156
     - 0
     - +0.037
     - -
     - 0
     - 601,763
     - release_signoff.rst
   * - release-1.1 (1.1)
     - 6d84ad6, clean checkout, signoff/eliasite_srch_eco.toml
     - make signoff, the change on the 1.0 layout, SIGNOFF PASS with
       [frozen] judged, every own check passed
     - +0.154
     - 0
     - +0.037
     - -
     - 0
     - 603,209
     - eco_sinr_floor.rst
   * - base
     - 8c0d687, the folded sources through the 1.1 flow, THREADS=8
     - sign-off's placement, slack, clocks and power
     - +0.313
     - 0
     - +0.071
     - -
     - -
     - 607,742
     - power_recovery.rst
   * - t15
     - working tree after 487d940: designed tree, registers drawn to their
       gates, repair after the tree on failing paths, THREADS=4
     - sign-off's placement, parasitics, clocks, slack and power
     - +0.077
     - 0
     - +0.081
     - -
     - -
     - 595,516
     - power_recovery.rst
   * - t28
     - working tree after 487d940: t15 with inverting taps and band leaves,
       THREADS=4
     - sign-off's placement, parasitics, clocks, slack and power
     - +0.107
     - 0
     - +0.060
     - -
     - -
     - 596,156
     - power_recovery.rst
   * - x4
     - working tree after 487d940: t28 with gates and leaves sized, THREADS=4
     - the same; clocks failed on 6 pins over 150 ps
     - +0.146
     - 0
     - +0.091
     - -
     - -
     - 595,059
     - power_recovery.rst
   * - r12
     - c0017f1, THREADS=8
     - the same; the project's clock check failed on 1.12 ns of spread among
       the free registers
     - +0.116
     - 0
     - +0.050
     - -
     - -
     - 594,559
     - power_recovery.rst
   * - r12d
     - e20d955, THREADS=8
     - sign-off's placement, parasitics and clocks; the project's clock check
       passed
     - -
     - -
     - -
     - -
     - -
     - 594,211
     - power_recovery.rst
   * - rc1
     - 04e8e9d, clean checkout
     - make signoff, SIGNOFF FAIL on two slew pins over 1.0 ns (1.006 ns);
       the correlation check failed, the checks after it did not run
     - +0.164
     - 0
     - +0.103
     - -
     - 0
     - 594,211
     - power_recovery.rst
   * - release-1.2
     - 91d7db1, clean checkout
     - make signoff, SIGNOFF OPEN (29 checks passed, the power and area goals
       open); every own check passed but the correlation
     - +0.176
     - 0
     - +0.103
     - -
     - 0
     - 595,200
     - power_recovery.rst
   * - sp1
     - ce12110 with ``nand2_2`` and ``nor2_2`` spares
     - routed; sign-off ``--only`` placement, parasitics, clocks, slack,
       power, electrical passed; clock check skew 0.709 ns over 0.64
     - +0.184
     - 0
     - +0.071
     - -
     - -
     - 605,620
     - spare_cells.rst
   * - rc13
     - 5fd4c34, clean checkout
     - make signoff with ``--record``, SIGNOFF FAIL (power 93.313 mW, band
       leaf input slew 1.041 ns, one register pin at 208 ps at tt); the
       report was not kept
     - -
     - -
     - -
     - -
     - 0
     - 604,470
     - spare_cells.rst
   * - sp9
     - 7fa9aa9 before the power recovery
     - routed; sign-off ``--only`` as sp1, all passed; 93.037 mW over the
       goal
     - +0.164
     - 0
     - +0.097
     - -
     - -
     - 603,810
     - spare_cells.rst
   * - sp10
     - as sp9, with cells near the median taken a size down
     - routed; sign-off ``--only`` as sp1, all passed; 92.993 mW
     - +0.172
     - 0
     - +0.098
     - -
     - -
     - 603,590
     - spare_cells.rst
   * - sp11
     - 7fa9aa9
     - routed; sign-off ``--only`` as sp1, all passed; 92.792 mW
     - +0.148
     - 0
     - +0.097
     - -
     - -
     - 603,240
     - spare_cells.rst
   * - record-1.3
     - 8c55a75, clean checkout
     - make signoff with ``--record``, SIGNOFF PASS (30 checks), every own
       check passed
     - +0.148
     - 0
     - +0.097
     - -
     - 0
     - 603,237
     - spare_cells.rst
   * - release-1.3
     - 440124f, clean checkout
     - make signoff with ``--release``, SIGNOFF PASS (31 checks, the record
       among them), every own check passed
     - +0.148
     - 0
     - +0.097
     - -
     - 0
     - 603,237
     - spare_cells.rst
   * - abort-r1
     - 65c11d8 (first 1.3.1 table)
     - metal-only change on release 1.3's final layout; sign-off of the
       change with ``--record``, SIGNOFF PASS (31 checks); own checks:
       ``check-correlation`` failed (0.674 ns on one endpoint)
     - +0.099
     - 0
     - +0.096
     - -
     - 0
     - 603,237
     - abort.rst
   * - abort-r2
     - 0d24a10 (final 1.3.1 table)
     - metal-only change; sign-off ``--record --only`` (frozen, parasitics,
       slack, electrical, clocks, power, routing, placement), all passed;
       every own check passed
     - +0.149
     - 0
     - +0.096
     - -
     - -
     - 603,237
     - abort.rst
   * - release-1.3.1
     - 1b41f09, clean checkout
     - make signoff with ``--release``: SIGNOFF PASS for 1.3 (31 checks) and
       1.3.1 (32 checks), every own check passed on both layouts; the
       figures are 1.3.1's
     - +0.149
     - 0
     - +0.096
     - -
     - 0
     - 603,237
     - abort.rst
   * - resets-r1
     - 17b1638 and deef2be (first 1.3.2 table)
     - metal-only change on release 1.3's final layout; sign-off of the
       change with ``--record``: 29 passed, ``frozen`` failed on three moved
       spare flops and ``electrical`` on the unbuffered ``apb_penable``
     - +0.148
     - 0
     - +0.096
     - -
     - 0
     - 603,237
     - resets.rst
   * - resets-t2
     - 187e0f3 (final 1.3.2 table)
     - metal-only change; sign-off ``--only`` (antenna, frozen, electrical,
       slack, routing, goals), all passed but ``goals``, which could not
       judge the checks left out; 50 nets rerouted
     - +0.148
     - 0
     - +0.096
     - -
     - -
     - 603,237
     - resets.rst
   * - resets-r2
     - 187e0f3, clean checkout
     - make signoff with ``--release``: SIGNOFF PASS for 1.3.2 (32 checks);
       own checks: ``check-clocks`` failed on the three flops on the
       ``apb_pclk`` leaf
     - +0.148
     - 0
     - +0.096
     - -
     - 0
     - 603,237
     - resets.rst
   * - release-1.3.2
     - daa4800, clean checkout
     - make signoff with ``--release``: SIGNOFF PASS for 1.3.2 (32 checks),
       every own check passed
     - +0.148
     - 0
     - +0.096
     - -
     - 0
     - 603,237
     - resets.rst
   * - release-1.3.2-base
     - daa4800, the same checkout
     - make signoff-base with ``--release`` on release 1.3's layout: SIGNOFF
       PASS (31 checks), every own check passed
     - +0.148
     - 0
     - +0.097
     - -
     - 0
     - 603,237
     - resets.rst
   * - latency-1
     - 5e2d08d (release 1.3's RTL, with a probe in a copy)
     - the bench's twelve runs and four generated cases, in the simulator
       and Verilator; first finger record 24 N + 5 cycles after the search
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
