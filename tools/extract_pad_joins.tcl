# The router's extractor reads every signal pad net joined in TopMetal1 as open, because it takes the
# kit's bond pad as separate shapes a layer. The metal stage's final step has checked the joins
# (flow/metal/pad_joins.tcl) before this keeps the parasitics despite those faults.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
