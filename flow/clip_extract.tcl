# Parasitics of the clip ECO's database, with the cuts as sign-off extracts
# them; sourced by flow/clip_eco.tcl and flow/clip_antenna.tcl.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/clip.spef
set nominal [open $::env(OBJECTS_DIR)/clip.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $::env(OBJECTS_DIR)/clip_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $spef
}
unset text
