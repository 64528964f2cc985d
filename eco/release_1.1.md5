f780935d0e631fd4c82913bb0ac31d85  constraints/func.sdc
31d534b10f8468e13afb9f2023df017d  constraints/shift.sdc
bd884eb35e5549950d9cc823ef99cf10  design.json
1fbec3b53ac6cfe5b3b3180e25f70e83  flow/common.tcl
5bf85d51fa1401e60217c350a27ca28b  flow/config.mk
48f61fadd58829aa69f9395be003f991  flow/cts.tcl
239e73ab59310f03ceebb0f3c6cce150  flow/eco.tcl
eedf5ee7474ac6e82e32acdb33a2a80a  flow/final.tcl
526af6f5a618cae69a4a717796ad722c  flow/final_report.tcl
3cc8f24ddf9cbf39af961a1df34eb426  flow/floorplan.tcl
72d612a14782163d3759ede6f4f6d1fc  flow/groute.tcl
5b96bd22cccbbddcd929ea04163399c9  flow/hold.tcl
9441517cbd321b4f1cead23a5f00e666  flow/pdn.tcl
590fdcd0d754d45f7cb51b1d4b701cfe  flow/picture.tcl
8f8d350f283d20c8ca346499a5b12f46  flow/place.tcl
856d853fe9f5d00385d33cec3e492492  flow/report.tcl
c385ab1e72840cca939220779e79609b  flow/route.tcl
67896ae367649ef73027fbaa456fc924  flow/scan_insert.tcl
a1f93c856d9c31593eb64da83f506bdb  flow/scan_stitch.tcl
9a1d403183855457b281b1a0c8f50e76  flow/skew_schedule.tsv
a726263c0c88b9ce3d22c18d1eef51e3  flow/stream.py
7a1e1cf26c8505319168f5871d50e6ba  flow/synth.tcl
6ae815f84f3756418b5c5a6d8f030b45  flow/views.tcl
14254f7db25b693620637b2beaf916d0  model/halmstad_xc_model.sv
406c9b469265af9ac75ac8a26a8fc3d7  rtl/halmstad_xc.v
cd304f5f5be5e53b005ad48d2403d215  rtl/xc_ahb_slave.v
10e653da37eff2a0e2659aaf3b5aadde  rtl/xc_bank_arbiter.v
b82ddf9b596470832af321e5f3ff4919  rtl/xc_clock_gate.v
09aacd40fb92889860bc9454d6a56876  rtl/xc_control.v
4462ff6831a74224f63dfb87c31d9379  rtl/xc_crc32_64.v
5575d83b8e7825b9479b35e7432a6076  rtl/xc_crossbar.v
b8d9c61ae9895d3865f3388819fd8642  rtl/xc_egress_port.v
28d2edc02f5bc832fa185d8e8e6e6339  rtl/xc_egress_read.v
3787de31b4866ffe6a863c0d0473a28e  rtl/xc_event_counter.v
283e72198125ab5945c3440d736200cf  rtl/xc_grid_timer.v
338db9ba7e7e6575200ad6dbbeefbfcd  rtl/xc_ingress_port.v
348d30d355e5c66903063d2153b968e7  rtl/xc_ram_128x64.v
db4251e6d70f08a8666cc97a0ad09068  rtl/xc_reset_sync.v
b309bf697a2cfd3dfa8df66f5891cd0a  rtl/xc_scheduler.v
cf29702fab7c891ff508172bd00f9ad3  rtl/xc_slot_bank.v
34e818a9b5a82f941cbcb7c03e189356  rtl/xc_slot_table.v
f7a58e6cfc4fdc6d86ea6e619c2b3638  rtl/xc_status_rad.v
b61e6d264e861764f67dde371dcc1110  rtl/xc_status_sync.v
afec4a3c50ff9968805fc93718852d28  rtl/xc_swap_core.v
86db54e6519c57e90220698fe8a4dad2  rtl/xc_swap_host.v
66e34ab1a47fc3609dbd018c40241462  rtl/xc_switch.v
724b39ef6e539ccf83894dc326a8f2bf  rtl/xc_sync.v
6b276f40b4d3f30c096f4b9b6fd43b44  tb/halmstad_xc_tb.sv
48a0b807671cf007b10059057f95b382  tb/models/fakeregfile_128x64.v
