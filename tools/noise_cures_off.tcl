# the router's repair also buffers nets over hardened blocks against crosstalk, which no limit of the project
# asks for: at the top's global route that was 8,110 buffers in 7,043 nets, and the south strip overflowed. The
# setting is kept in the database, so the later stages and the ECO keep it.
set_signoff_parts -noise_cures 0
