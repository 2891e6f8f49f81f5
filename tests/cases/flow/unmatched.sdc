source constraints/channel_pair/flow.sdc
set_false_path -from [get_ports no_such_port]
