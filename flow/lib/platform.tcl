# KIT
set pdk_dir $::env(PDK_ROOT)/sky130A
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set cell_prefix sky130_fd_sc_hd__
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set site unithd

# CORNERS
# Setup is closed at the slow corner and hold at the fast one. Each corner
# takes the kit's extraction rules of the matching process spread.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95
array set corner_rc_rules {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

proc corner_liberty {corner} {
  return $::cell_dir/lib/sky130_fd_sc_hd__$corner.lib
}

proc corner_rules {corner} {
  return $::pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.$::corner_rc_rules($corner).calibre
}

# CELLS THE FLOW MUST NOT USE
# Probe and low-power cells carry metal on every layer or need a second
# supply. The drive-0 gates, three-input XORs, fa_4, mux4_4 and buf_16 are
# the cells that the kit marks as DRC risks in dense placement.
set dont_use [list \
  ${cell_prefix}probe_p_8 \
  ${cell_prefix}probec_p_8 \
  ${cell_prefix}lpflow_* \
  ${cell_prefix}*_0 \
  ${cell_prefix}xor3_* \
  ${cell_prefix}xnor3_* \
  ${cell_prefix}fa_4 \
  ${cell_prefix}mux4_4 \
  ${cell_prefix}buf_16 \
  ${cell_prefix}dlrb* \
  ${cell_prefix}dlrt* \
  ${cell_prefix}dlxb* \
  ${cell_prefix}dlxt* \
]

# Synthesis maps registers to plain flops only, because the floorplan stage
# swaps each of them for its scan twin. Clock, delay and gating cells are
# left to the clock tree and to hold repair.
set dont_use_synthesis [list \
  ${cell_prefix}sdf* \
  ${cell_prefix}sedf* \
  ${cell_prefix}dlclkp_* \
  ${cell_prefix}clkbuf_* \
  ${cell_prefix}clkinv* \
  ${cell_prefix}clkdlybuf* \
  ${cell_prefix}dlygate* \
  ${cell_prefix}dlymetal* \
]

# SPECIAL CELLS
set tap_cell ${cell_prefix}tapvpwrvgnd_1
set endcap_cell ${cell_prefix}decap_3
set tie_cell ${cell_prefix}conb_1
set diode_cell ${cell_prefix}diode_2
set fill_cells [list ${cell_prefix}fill_1 ${cell_prefix}fill_2 ${cell_prefix}fill_4 ${cell_prefix}fill_8]
set decap_cells [list ${cell_prefix}decap_12 ${cell_prefix}decap_8 ${cell_prefix}decap_6 ${cell_prefix}decap_4 ${cell_prefix}decap_3]
set clock_buffers [list ${cell_prefix}clkbuf_16 ${cell_prefix}clkbuf_8 ${cell_prefix}clkbuf_4 ${cell_prefix}clkbuf_2]
set clock_root_buffer ${cell_prefix}clkbuf_16

# SCAN TWINS
# Every plain flop of the kit has a scan twin of the same name with an s in
# front (edfxtp becomes sedfxtp). Sizes that the twin lacks take its
# nearest one.
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_buffer ${cell_prefix}buf_2

# SUPPLIES
set power_net VPWR
set ground_net VGND
set power_pins {VPWR VPB}
set ground_pins {VGND VNB}
set macro_supplies {^vccd1$ VPWR ^vssd1$ VGND}
