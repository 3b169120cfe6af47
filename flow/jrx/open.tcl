# Open a stage's database with both corners, the flow constraints and the fitted wire RC

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(LINK_VIEWS)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C jrx_link_slow _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C jrx_link_fast _fast_1p32V_m55C}
}

define_corners slow fast
dict for {corner files} $corner_files {
  lassign $files cells link sram_suffix
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $views/$link.lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $srams/$sram$sram_suffix.lib
  }
}

read_db $::env(STAGE_INPUT)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]
