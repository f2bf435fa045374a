# ESTIMATES
# Wire estimates foretell extraction from the kit's rules, layer by layer, in place of one average wire. The kit's
# signal value (32 ohm/um) is that of the lower layers, while the top's long nets route on M4 to M7 (12 to 20).
set_extraction_rules_file $::env(RC_RULES)

# HOLD REPAIR
# Without this the hold repair also pads ends that already meet its margin.
set hold_repair_options {-hold_missed_only}
