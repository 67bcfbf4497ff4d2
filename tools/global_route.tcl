# the router's repair would otherwise buffer every net into or over a hardened block against
# crosstalk, which no limit asks for: at the top that took 9,200 buffers and overflowed the global
# route; the setting is kept in the database for the later steps
set_signoff_parts -noise_cures 0
