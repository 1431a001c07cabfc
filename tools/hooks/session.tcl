# ESTIMATES
# laypnr foretells extraction from the kit's rules file once it has read it (EST-0322). With set_wire_rc alone the
# bank's first routed run read 0.55 ns worse than its global route.
proc flow::wire_model {} {
    set_extraction_rules_file [flow::rules_file]
}

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend ::flow(cts_options) -max_skew $::flow(cts_max_skew)
