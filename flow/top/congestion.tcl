read_db $::env(DATABASE)
source $::env(RC_SETTINGS)
source $::env(FASTROUTE_SETTINGS)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
