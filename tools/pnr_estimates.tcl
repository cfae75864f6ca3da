# Wire estimates of the router follow the kit's extraction rules.
set_extraction_rules_file $rcx_rules

# The router's extractor stops on a net whose metal does not reach every
# pin. The port nets end on the pad pins without a wire of their own, so
# such faults only warn.
lappend extract_options -allow_connection_faults
