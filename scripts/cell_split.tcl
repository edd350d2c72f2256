# Usage: DB=build/pr_bank/6_final.odb openroad -no_init -exit scripts/cell_split.tcl
# Counts the placed standard cells of one level by what put them there.
read_db $::env(DB)

# CLASSES
# The flow's own cell names tell the steps apart. Fill and decap cells are left out.
set classes {
    spare   {spare_*}
    clock   {clkbuf_* clkload* clock_* load_slew*}
    hold    {hold*}
    repair  {place* rebuffer* input* output* wire* split* max_* port_buffer* partition_buffer*}
}
set counts [dict create logic 0 spare 0 clock 0 hold 0 repair 0 tap 0]
set blocks 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        incr fill
        continue
    }
    if {[string match TAPCELL* $master_name]} {
        dict incr counts tap
        continue
    }
    set class logic
    foreach {candidate patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set class $candidate
                break
            }
        }
        if {$class ne "logic"} {
            break
        }
    }
    dict incr counts $class
}

set total 0
dict for {class count} $counts {
    incr total $count
    puts [format "%-8s %7d" $class $count]
}
puts [format "%-8s %7d" total $total]
puts "macros $blocks, fill and decap $fill (not counted)"
