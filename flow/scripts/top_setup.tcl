# ORFS writes every exported make variable into its dump, ours too, so the
# flow's own ENGINE_* settings are put back after it is read.
set engine_settings [array get ::env ENGINE_*]
source $::env(ENGINE_VARS)
array set ::env $engine_settings

# PARTITION VIEWS
# Synthesis and placement time the partitions by the views they were run with.
# The stages after placement read the views named by ENGINE_BANK_VIEWS, which
# carry the partition's clock tree (after its tree, or routed).
if {[info exists ::env(ENGINE_BANK_VIEWS)]} {
  set late_view $::env(ENGINE_BANK_VIEWS)/pr_bank_slow.lib
  set ::env(LIB_FILES) [string map [list $::env(ADDITIONAL_LIBS) $late_view] $::env(LIB_FILES)]
  set ::env(ADDITIONAL_LIBS) $late_view
}
source $::env(PLATFORM_TCL)

# LIBERTY AT THE SLOW CORNER
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# A constraint that matches nothing only warns in OpenSTA, so every STA message
# printed while the SDC is read stops the stage.
proc read_project_sdc {} {
  utl::teeStringBegin
  read_sdc $::env(ENGINE_SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    error "constraints do not read cleanly: $line"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
