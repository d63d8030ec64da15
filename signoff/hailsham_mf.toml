include = "signoff/hailsham_mf.limits.toml"
design = "design.json"
# A flat block of 62,000 cells and a 3 mm die: every tool gets four times its usual time.
patience = 4

# The layout: the ECO round's (eco), which is the final one, or the flow's own (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/hailsham_mf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hailsham_mf/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hailsham_mf/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as a release run leaves them out above 10,000 cells: in the first
# whole run two of the six extra decks had not ended after 2.5 hours on this 5.4 mm2 core.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement; in the RTL scan_in is unread and scan_out is held low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[17]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]",
  "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every response is OKAY, and these read data bits are 0 in every register: above bit 15 only the ID register has bits, and these are its zeros"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[1]", "s_axil_wstrb[2]",
  "s_axil_wstrb[3]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
  "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the registers are word-aligned, and the writable bits (DEPTH and the FRAME_ERR clear) all lie in bits 4 to 0 of byte 0"

# REGISTERS MERGED OR RE-ENCODED BY SYNTHESIS
# Exactly what the rtl check of the final netlist cannot pair with the RTL; what these registers feed rests on
# the check's random runs, and every other register is proved. Whole registers are named only in the first
# entry, the state, count and kind registers that synthesis re-encodes, none of whose bits has a partner; the
# others name single bits.
[[retimed]]
registers = ["u_lane0.u_search.u_current_side.kind_issue*", "u_lane1.u_search.u_current_side.kind_issue*",
  "u_lane0.u_search.u_walker.kind_issue*", "u_lane1.u_search.u_walker.kind_issue*",
  "u_lane0.u_search.u_walker.kind_data*", "u_lane1.u_search.u_walker.kind_data*",
  "u_lane0.u_search.u_walker.state*", "u_lane1.u_search.u_walker.state*",
  "u_lane0.u_search.u_walker.count*", "u_lane1.u_search.u_walker.count*",
  "u_lane0.u_search.u_queue.tail*", "u_lane1.u_search.u_queue.tail*"]
reason = "the kinds of the reads that the current side and the walker issue, the walker's data kind, state and hop count, and the read queue's tail, which synthesis re-encodes, so that no bit of them has a partner in the final netlist"

[[retimed]]
registers = ["u_lane0.u_ctrl.startup[1]", "u_lane1.u_ctrl.startup[1]"]
reason = "bit 1 of each lane's start-up count, which synthesis merged or re-encoded: lane 1's has no partner in the final netlist, and lane 0's register of that name does not load the RTL bit's next state"

[[retimed]]
registers = ["u_lane0.u_search.u_current_side.held_bytes[0]", "u_lane0.u_search.u_current_side.held_bytes[1]",
  "u_lane0.u_search.u_current_side.held_bytes[2]", "u_lane0.u_search.u_current_side.held_bytes[3]",
  "u_lane0.u_search.u_current_side.held_bytes[4]", "u_lane0.u_search.u_current_side.held_bytes[5]",
  "u_lane0.u_search.u_current_side.held_bytes[6]", "u_lane0.u_search.u_current_side.held_bytes[7]",
  "u_lane0.u_search.u_current_side.held_bytes[8]", "u_lane0.u_search.u_current_side.held_bytes[9]",
  "u_lane0.u_search.u_current_side.held_bytes[10]", "u_lane0.u_search.u_current_side.held_bytes[11]",
  "u_lane0.u_search.u_current_side.held_bytes[12]", "u_lane0.u_search.u_current_side.held_bytes[13]",
  "u_lane0.u_search.u_current_side.held_bytes[14]", "u_lane0.u_search.u_current_side.held_bytes[15]",
  "u_lane0.u_search.u_current_side.held_bytes[16]", "u_lane0.u_search.u_current_side.held_bytes[17]",
  "u_lane0.u_search.u_current_side.held_bytes[18]", "u_lane0.u_search.u_current_side.held_bytes[19]",
  "u_lane0.u_search.u_current_side.held_bytes[20]", "u_lane0.u_search.u_current_side.held_bytes[21]",
  "u_lane0.u_search.u_current_side.held_bytes[22]", "u_lane0.u_search.u_current_side.held_bytes[23]",
  "u_lane0.u_search.u_current_side.held_bytes[88]", "u_lane0.u_search.u_current_side.held_bytes[89]",
  "u_lane0.u_search.u_current_side.held_bytes[90]", "u_lane0.u_search.u_current_side.held_bytes[91]",
  "u_lane0.u_search.u_current_side.held_bytes[92]", "u_lane0.u_search.u_current_side.held_bytes[93]",
  "u_lane0.u_search.u_current_side.held_bytes[94]", "u_lane0.u_search.u_current_side.held_bytes[95]",
  "u_lane1.u_search.u_current_side.held_bytes[0]", "u_lane1.u_search.u_current_side.held_bytes[1]",
  "u_lane1.u_search.u_current_side.held_bytes[2]", "u_lane1.u_search.u_current_side.held_bytes[3]",
  "u_lane1.u_search.u_current_side.held_bytes[4]", "u_lane1.u_search.u_current_side.held_bytes[5]",
  "u_lane1.u_search.u_current_side.held_bytes[6]", "u_lane1.u_search.u_current_side.held_bytes[7]",
  "u_lane1.u_search.u_current_side.held_bytes[8]", "u_lane1.u_search.u_current_side.held_bytes[9]",
  "u_lane1.u_search.u_current_side.held_bytes[10]", "u_lane1.u_search.u_current_side.held_bytes[11]",
  "u_lane1.u_search.u_current_side.held_bytes[12]", "u_lane1.u_search.u_current_side.held_bytes[13]",
  "u_lane1.u_search.u_current_side.held_bytes[14]", "u_lane1.u_search.u_current_side.held_bytes[15]",
  "u_lane1.u_search.u_current_side.held_bytes[16]", "u_lane1.u_search.u_current_side.held_bytes[17]",
  "u_lane1.u_search.u_current_side.held_bytes[18]", "u_lane1.u_search.u_current_side.held_bytes[19]",
  "u_lane1.u_search.u_current_side.held_bytes[20]", "u_lane1.u_search.u_current_side.held_bytes[21]",
  "u_lane1.u_search.u_current_side.held_bytes[22]", "u_lane1.u_search.u_current_side.held_bytes[23]",
  "u_lane1.u_search.u_current_side.held_bytes[88]", "u_lane1.u_search.u_current_side.held_bytes[89]",
  "u_lane1.u_search.u_current_side.held_bytes[90]", "u_lane1.u_search.u_current_side.held_bytes[91]",
  "u_lane1.u_search.u_current_side.held_bytes[92]", "u_lane1.u_search.u_current_side.held_bytes[93]",
  "u_lane1.u_search.u_current_side.held_bytes[94]", "u_lane1.u_search.u_current_side.held_bytes[95]",
  "u_lane0.u_search.b_bytes[0]", "u_lane0.u_search.b_bytes[1]", "u_lane0.u_search.b_bytes[3]",
  "u_lane0.u_search.b_bytes[5]", "u_lane0.u_search.b_bytes[6]", "u_lane1.u_search.b_bytes[0]",
  "u_lane1.u_search.b_bytes[1]", "u_lane1.u_search.b_bytes[3]", "u_lane1.u_search.b_bytes[5]",
  "u_lane1.u_search.b_bytes[6]", "u_lane1.u_search.b_bytes[7]"]
reason = "bits 0 to 23 and 88 to 95 of the current side's held window bytes and bits of the other side's bytes, which synthesis merged with registers of equal value or removed"

[[retimed]]
registers = ["s_axil_rdata[16]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[22]", "s_axil_rdata[30]"]
reason = "bits 16, 18, 19, 22 and 30 of the read data register, which only the ID register sets, so that they load equal values and synthesis merged them"

[[retimed]]
registers = ["u_lane0.bist_macro_data", "u_lane0.search_phase", "u_lane0.u_search.run_pos[0]",
  "u_lane0.u_search.run_pos[12]", "u_lane0.u_search.u_extender.stream_rem[0]",
  "u_lane0.u_search.u_extender.v_backward_next[0]", "u_lane0.u_search.u_extender.v_backward_next[1]",
  "u_lane0.u_search.u_extender.v_forward_next[0]", "u_lane0.u_search.u_extender.v_forward_next[1]",
  "u_lane1.bist_macro_data", "u_lane1.search_phase", "u_lane1.u_search.run_pos[0]",
  "u_lane1.u_search.run_pos[12]", "u_lane1.u_search.u_extender.stream_rem[0]",
  "u_lane1.u_search.u_extender.v_backward_next[0]", "u_lane1.u_search.u_extender.v_backward_next[1]",
  "u_lane1.u_search.u_extender.v_forward_next[0]", "u_lane1.u_search.u_extender.v_forward_next[1]"]
reason = "the lanes' BIST data bit and search phase flag, bits 0 and 12 of the run position, bit 0 of the extender's stream count and bits 0 and 1 of its forward and backward verdicts, which synthesis merged with registers of equal value or removed"
