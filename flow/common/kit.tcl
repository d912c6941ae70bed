# ============================================================================
# kit.tcl : ASAP7 views, corners and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit folders
# ----------------------------------------------------------------------------
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lef_dir  $kit_dir/lef
set kit_lib_dir  $kit_dir/lib/NLDM

# LVT gives the flops, clock gates and clock buffers, and SLVT is offered to
# synthesis and repair for late logic.
set kit_vts      {LVT SLVT}
set kit_site     asap7sc7p5t

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# Corners are named as in the kit's files (SS slow, TT typical, FF fast)
proc kit_libs {corner} {
  global kit_lib_dir kit_vts
  set libs {}
  foreach vt $kit_vts {
    lappend libs \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# The port driver of the constraints is an RVT buffer, so its library is read
# for timing and every RVT cell stays barred from the netlist.
proc kit_driver_lib {corner} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Fractional-drive cells crowd M1 pins, as in the kit's own flow. DFFHQx4 has
# no scan twin. Flops, latches and clock gates stay LVT, since they leak
# through the long idle periods of the engine.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  *_ASAP7_75t_R
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
  DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL
}

# Scan flops stay out of synthesis, since the swap after the floorplan puts them in
set kit_synth_dont_use {
  SDF*_ASAP7_75t_*
}

# The top's adders go to XOR and MAJ gates, which repair can size. FAx1 comes
# in one weak drive only, and its chains in the generator's multipliers left
# that stage 8.5 ps short after the tree at 625 ps.
set kit_level_dont_use(tile)   {}
set kit_level_dont_use(engine) {FAx1_ASAP7_75t_*}
if {[info exists ::env(SYNTH_LEVEL)]} {
  lappend kit_synth_dont_use {*}$kit_level_dont_use($::env(SYNTH_LEVEL))
}

set kit_tap_cell     TAPCELL_ASAP7_75t_L
set kit_tie_low      {TIELOx1_ASAP7_75t_L L}
set kit_tie_high     {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Routing grid
# ----------------------------------------------------------------------------
set kit_tracks  $kit_dir/openRoad/make_tracks.tcl
set kit_rc      $kit_dir/setRC.tcl
