#!/bin/bash
set -eo pipefail

level=$1
handoff=${HANDOFF:-build/handoff}
threads=${THREADS:-8}
cpus=${HANDOFF_CPUS:-0-$((threads - 1))}
bank=${BANK_DIR:-build/pr_bank}
engine=${ENGINE_DIR:-build/pr_engine}
eco=${ECO_DIR:-build/pr_bank_eco}
export HANDOFF_PLATFORM=$bank/platform.tcl

out=$handoff/$level
logs=$handoff/logs
work=$handoff/work
corners="slow typical fast"

# One tool session on the hand-off's cores, with its own log.
run() {
    local name=$1
    shift
    if ! taskset -c $cpus "$@" > $logs/$name.log 2>&1; then
        tail -n 20 $logs/$name.log
        echo "$level: $name failed ($logs/$name.log)"
        exit 1
    fi
}

# CONSTRAINTS BY MODE AND CORNER

# Each SDC is written from the routed database with the project's constraints, then read in a
# fresh OpenSTA session with the hand-off files alone, which must give the same slack.
constraints() {
    local cell=$1 database=$2 spef=$3 write_views=$4 check_views=$5
    for mode in func shift; do
        for corner in $corners; do
            local name=${level}_${mode}_$corner
            local sdc=$out/${cell}_${mode}_$corner.sdc
            run $name env HANDOFF_CORNER=$corner HANDOFF_DB=$database HANDOFF_SPEF=$spef $write_views \
                HANDOFF_PROJECT_SDC=constraints/${cell}_$mode.sdc HANDOFF_SDC=$sdc HANDOFF_FIGURES=$work/$name.figures \
                openroad -no_init -exit -threads $threads scripts/handoff/sdc.tcl
            run ${name}_check env HANDOFF_CORNER=$corner HANDOFF_NETLIST=$out/$cell.v HANDOFF_TOP=$cell \
                HANDOFF_SPEF=$out/$cell.spef HANDOFF_SDC=$sdc HANDOFF_FIGURES=$work/$name.figures $check_views \
                sta -no_init -no_splash -exit -threads $threads scripts/handoff/sdc_check.tcl
            echo "$level $(grep 'largest difference' $logs/${name}_check.log)" | tee -a $logs/sdc_check.txt
        done
    done
}

# PARTITION FILES

# $1 is a partition build: its routed database, netlist, GDS and SPEF, and its views.
partition_files() {
    local build=$1
    cp $build/6_final.gds $out/pr_bank.gds
    cp $build/6_final.v $out/pr_bank.v
    cp $build/6_final.spef $out/pr_bank.spef
    cp $build/views/pr_bank.lef $out/pr_bank.lef
    for corner in $corners; do
        cp $build/views/pr_bank_$corner.lib $build/views/pr_bank_${corner}_min.lib $out/
    done
}

case $level in
pr_bank)
    mkdir -p $out $logs $work
    partition_files $bank
    constraints pr_bank $bank/6_final.odb $bank/6_final.spef

    # A changed budget must fail the comparison: hit_valid's setup budget made 1 ps longer.
    changed=$work/pr_bank_changed_budget.sdc
    sed -E '/-max .*\[get_ports \{hit_valid\}\]$/s/^set_input_delay 500\.000000 /set_input_delay 501.000000 /' \
        $out/pr_bank_func_slow.sdc > $changed
    if cmp -s $out/pr_bank_func_slow.sdc $changed; then
        echo "pr_bank: no hit_valid setup budget of 500 ps in $out/pr_bank_func_slow.sdc to change"
        exit 1
    fi
    if taskset -c $cpus env HANDOFF_CORNER=slow HANDOFF_NETLIST=$out/pr_bank.v HANDOFF_TOP=pr_bank \
        HANDOFF_SPEF=$out/pr_bank.spef HANDOFF_SDC=$changed HANDOFF_FIGURES=$work/pr_bank_func_slow.figures \
        sta -no_init -no_splash -exit -threads $threads scripts/handoff/sdc_check.tcl > $logs/changed_budget.log 2>&1; then
        echo "pr_bank: the comparison passed an SDC with a changed budget ($logs/changed_budget.log)"
        exit 1
    fi
    if ! grep -A1 '^MISMATCH' $logs/changed_budget.log | grep 'hit_valid setup: '; then
        echo "pr_bank: the comparison failed on the SDC with a changed budget, but not on hit_valid ($logs/changed_budget.log)"
        exit 1
    fi
    echo "pr_bank: the comparison fails on a changed budget, as it must"
    ;;

pr_bank_eco)
    if [ ! -e $eco/6_final.odb ]; then
        echo "pr_bank_eco: $eco/6_final.odb does not exist, so the ECO partition is not handed off"
        if [ "$HANDOFF_ECO" = 1 ]; then
            exit 1
        fi
        exit 0
    fi
    mkdir -p $out $logs $work

    # What the ECO's own flow has not written is made here by the partition's own scripts, in a
    # folder that stands in for the ECO's build.
    stand=$work/pr_bank_eco
    mkdir -p $stand
    for file in 6_final.odb 6_final.def 6_final.v; do
        ln -sfn $(realpath $eco/$file) $stand/$file
    done
    ln -sfn $(realpath $bank/platform.tcl) $stand/platform.tcl

    if [ -e $eco/6_final.spef ]; then
        ln -sfn $(realpath $eco/6_final.spef) $stand/6_final.spef
    else
        run pr_bank_eco_extract env BANK_DIR=$bank EXTRACT_DB=$eco/6_final.odb EXTRACT_SPEF=$stand/6_final.spef \
            openroad -no_init -exit -threads $threads flow/scripts/extract.tcl
    fi
    if [ -e $eco/6_final.gds ]; then
        ln -sfn $(realpath $eco/6_final.gds) $stand/6_final.gds
    else
        run pr_bank_eco_gds env BANK_DIR=$stand FLOW_HOME=$FLOW_HOME klayout -zz -r flow/scripts/gds.py
    fi
    if ls $eco/views/pr_bank.lef $eco/views/pr_bank_{slow,typical,fast}{,_min}.lib > /dev/null 2>&1; then
        ln -sfn $(realpath $eco/views) $stand/views
    else
        for corner in $corners; do
            run pr_bank_eco_views_$corner env BANK_DIR=$stand CORNERS=$corner \
                openroad -no_init -exit -threads $threads flow/scripts/final_abstract.tcl
        done
    fi

    partition_files $stand
    constraints pr_bank $stand/6_final.odb $stand/6_final.spef
    ;;

pr_engine)
    mkdir -p $out $logs $work
    cp $engine/pr_engine.gds $out/pr_engine.gds
    cp $engine/final.v $out/pr_engine.v
    cp $engine/final.spef $out/pr_engine.spef
    constraints pr_engine $engine/final.odb $engine/final.spef \
        HANDOFF_BANK_VIEWS=$bank/views HANDOFF_BANK_VIEWS=$handoff/pr_bank

    # The top's own views, from the functional constraints of each corner.
    for corner in $corners; do
        lef=
        if [ $corner = slow ]; then
            lef=HANDOFF_LEF=$out/pr_engine.lef
        fi
        run pr_engine_views_$corner env HANDOFF_CORNER=$corner HANDOFF_DB=$engine/final.odb \
            HANDOFF_SPEF=$engine/final.spef HANDOFF_BANK_VIEWS=$bank/views HANDOFF_SDC=$out/pr_engine_func_$corner.sdc \
            HANDOFF_VIEW=$out/pr_engine_$corner.lib $lef \
            openroad -no_init -exit -threads $threads scripts/handoff/top_views.tcl
        grep -h 'FLW-0137\|FLW-0142' $logs/pr_engine_views_$corner.log
    done
    ;;

*)
    echo "unknown level $level: pr_bank, pr_bank_eco or pr_engine"
    exit 1
    ;;
esac
