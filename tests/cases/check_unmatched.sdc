# Functional constraints with a port that the pipe lacks

source constraints/srh_pipe.func.sdc
set_false_path -to [get_ports out_spare]
