Setup WNS by stage against sign-off
===================================

Setup WNS at ss_100C_1v60 of each stage of the flow (reports in build/flow/reports) was compared with sign-off's setup_slack_func_ss_100C_1v60_ns (build/signoff/eliasite_srch/report.json). The check ran on commit 8c55a75. Placement times ideal clocks. The margins and their reasons are in blocks/eliasite_srch/margins.tcl. A drop is the stage's WNS minus sign-off's, so a negative drop means that sign-off found more slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Drop to sign-off (ns)
     - Margin (ns)
     - Result
   * - place
     - +0.205
     - +0.057
     - 1.190
     - pass
   * - cts
     - +0.235
     - +0.087
     - 0.940
     - pass
   * - groute
     - +0.146
     - -0.002
     - 0.640
     - pass
   * - sign-off
     - +0.148
     -
     -
     -
