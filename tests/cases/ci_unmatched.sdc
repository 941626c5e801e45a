# Partition constraints with a name that matches nothing

source [file join [file dirname [info script]] ../../constraints/flu_pipe.sdc]
set_load 10 [get_ports no_such_port]
