# Worst slack of each port group, for every copy named in port_prefixes,
# in rows that start with slack_label
# Environment: SLACK_REPORT

set port_groups {
    md   {md_valid md_data[*]}              {md_ready}
    oe   {oe_valid oe_data[*]}              {oe_ready}
    ack  {ack_valid ack_data[*]}            {ack_ready}
    imp  {imp_ready[*]}                     {imp_valid[*] imp_data[*]}
    ring {ring_in_valid ring_in_data[*]}    {ring_out_valid ring_out_data[*]}
}

set report [open $::env(SLACK_REPORT) a]
foreach prefix $port_prefixes {
    foreach {group inputs outputs} $port_groups {
        foreach side {in out} names [list $inputs $outputs] {
            set ports [get_ports [lmap name $names { string cat $prefix $name }]]
            set through [expr {$side eq "in" ? "-from" : "-to"}]
            foreach delay {max min} {
                set paths [find_timing_paths $through $ports -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
                if {![llength $paths]} {
                    puts $report "$slack_label\t$group\t$side\t$prefix\t$delay\tnone\t-\t-"
                    continue
                }
                set path [lindex $paths 0]
                set start [get_full_name [[[$path path] start_path] pin]]
                puts $report [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $slack_label $group $side $prefix $delay \
                    [expr {[$path slack] * 1e12}] $start [get_full_name [$path pin]]]
            }
        }
    }
}
close $report
