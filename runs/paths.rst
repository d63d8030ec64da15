Worst paths by mode
===================

From the whole ``make signoff`` run on the fourth ECO round's layout (ECO scripts and sign-off at commit 0247a40,
SIGNOFF PASS), read from the sign-off run's report (``report.json``, items ``setup/MODE/CORNER`` and
``hold/MODE/CORNER``) and its ``timing/MODE/CORNER/hold.rpt``: the path of least slack in each, setup at the slow
corner and hold at the fast and typical corners. The release run at commit 483b462, from a clean checkout, gave
the same text for every item of its report (paths in file names aside), so these paths are also release 1.0's.

::

    mode  check  corner           slack       path
    func  setup  slow_1p08V_125C  +0.063 ns   u_lane1.u_chain2.u_macro/B_DOUT[29] -> u_lane1.u_collar.chain_b_word[93]$_DFF_P_
    func  hold   fast_1p32V_m40C  +0.036 ns   u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_ -> u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/SCD
    func  hold   typ_1p20V_25C    +0.115 ns   u_lane1.u_ctrl.search_depth[1]$_DFFE_PN0P_ -> u_lane1.u_search.u_capture_a.cap_even[23]$_DFF_P_/SCD
    func  output hold fast        +0.061 ns   u_merger.m_axis_tvalid$_DFFE_PN0P_ -> m_axis_tvalid
    shift setup  slow_1p08V_125C  +23.060 ns  s_axil_arvalid -> u_regs.s_axil_rdata[8]$_DFFE_PN0P_
    shift hold   fast_1p32V_m40C  +0.036 ns   u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_ -> u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/SCD
    shift hold   typ_1p20V_25C    +0.115 ns   u_lane1.u_ctrl.search_depth[1]$_DFFE_PN0P_ -> u_lane1.u_search.u_capture_a.cap_even[23]$_DFF_P_/SCD
    bist  setup  slow_1p08V_125C  +0.063 ns   u_lane1.u_chain2.u_macro/B_DOUT[29] -> u_lane1.u_collar.chain_b_word[93]$_DFF_P_
    bist  hold   fast_1p32V_m40C  +0.036 ns   u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_ -> u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/SCD
    bist  hold   typ_1p20V_25C    +0.115 ns   u_lane1.u_ctrl.search_depth[1]$_DFFE_PN0P_ -> u_lane1.u_search.u_capture_a.cap_even[23]$_DFF_P_/SCD

The worst hold path, func mode, fast corner (the clock tree's plain buffers left out). It is a scan data input:
the register's Q drives 147 fF, and the capture clock passes the two clock pin slew buffers of the first two ECO
rounds in front of the lane gates, which the last two rounds kept:

::

    Startpoint: u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_
    Endpoint: u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_
      1.3471 ^ u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_/CLK
      1.6696 v u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/SCD     data arrival
      0.3842 ^ eco_clock_slew_1434088/X (sg13g2_buf_8)
      0.4516 ^ eco_clock_slew_034292/X (sg13g2_buf_8)       281.2 fF
      0.6746 ^ u_lane1.u_lane_gate.u_cell/GCLK (sg13g2_slgcp_1)
      1.1362 ^ u_lane1.u_walk_gate.u_cell/GCLK (sg13g2_slgcp_1)
      1.7338 ^ u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/CLK
     -0.1504   library hold time
      0.0361   slack (MET)

The whole run on the second ECO round's layout (sign-off at bed0783) had setup -0.038 ns on ``s_axis_tvalid`` and
hold -0.063 ns into ``u_lane0.u_win_b_odd``; the one on the third round's layout (9fb3c50) met setup (+0.063 ns)
and hold (+0.028 ns) and failed electrical (``closure.rst``).
