# Nets named like an instance
# SPEF names a net's inner nodes NET:INDEX, which a reader takes for a pin
# of an instance of the same name. The tree scripts of run r5 named each
# buffer's output net like the buffer, so such a net gets a suffix.
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}
