# EXTRACTION

# This change runs inside eco_route.tcl, on the final database. Hold is judged on the routed
# wires, because the global-route estimate read up to 17 ps better than sign-off on the first
# routed partition. The final stage extracted the same wires, so its SPEF is read here:
# extracting in this session would drop the router's patches from the database.
foreach corner $corners {
    read_spef -corner $corner $::env(BANK_DIR)/6_final.spef
}

# The port budgets count from the mean clock arrival, which moves with the extracted tree.
source flow/scripts/constraints.tcl
report_worst_slack -max
report_worst_slack -min

# HOLD REPAIR

repair_timing -hold -hold_margin 10 -max_buffer_percent 5
