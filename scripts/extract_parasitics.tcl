# PARASITICS OF A ROUTED DEF
# Stands in for a level's sign-off parasitics until it has a sign-off run. The DEF comes as EXTRACT_DEF, the
# macros' LEFs as EXTRACT_LEFS and the output as EXTRACT_SPEF. The platform has one rule set, so one SPEF serves
# every corner.
if { [catch {
  foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach lef [glob [file join $platform lef asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  foreach lef [expr { [info exists ::env(EXTRACT_LEFS)] ? $::env(EXTRACT_LEFS) : {} }] {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  file mkdir [file dirname $::env(EXTRACT_SPEF)]
  write_spef $::env(EXTRACT_SPEF)
} message] } {
  puts "ERROR: the extraction could not run: $message"
  exit 2
}
