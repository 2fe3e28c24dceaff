rtl/dnc_pkg.sv
rtl/cg_reg.sv
rtl/sync_2ff.sv
rtl/sram_dir_way.sv
rtl/sram_ucode.sv
rtl/sram_jump.sv
rtl/sram_lbuf.sv
rtl/secded_pkg.sv
rtl/secded_enc.sv
rtl/secded_dec.sv
rtl/rst_tree.sv
rtl/mesh_rx.sv
rtl/mesh_tx.sv
rtl/dispatch.sv
rtl/issue_field.sv
rtl/issue_decode.sv
rtl/issue_slot.sv
rtl/issue_branch.sv
rtl/issue.sv
rtl/context_file.sv
rtl/send.sv
rtl/dir_xbar.sv
rtl/dir_bank.sv
rtl/line_buffer.sv
rtl/mc_if.sv
rtl/ahb_slave.sv
rtl/cfg_bridge.sv
rtl/cfg_regs.sv
rtl/gaida_dnc.sv
