# ORFS writes every exported make variable into its dump, ours too, so the
# flow's own ENGINE_* settings are put back after it is read.
set engine_settings [array get ::env ENGINE_*]
source $::env(ENGINE_VARS)
array set ::env $engine_settings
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
