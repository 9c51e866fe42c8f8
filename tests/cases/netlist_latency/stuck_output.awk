# holds bit 17 of the upstream word of lane 5 at 0, in place of its driver
/\.[A-Za-z0-9_]+\(tx_data_5\[17\]\)/ && !found {
    sub(/\(tx_data_5\[17\]\)/, "()")
    found = 1
}
/^endmodule/ && found == 1 {
    print " assign tx_data_5[17] = 1'b0;"
    found = 2
}
{ print }
END {
    if (found != 2) {
        print "stuck_output: no driver of tx_data_5[17]" > "/dev/stderr"
        exit 1
    }
}
