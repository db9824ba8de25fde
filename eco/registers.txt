u_ingress\.n_tw\[\d\]\$.*
u_ingress\.(report_start|error_start|error_status\[\d\])\$.*
