s/^set request_qlocal_ports .*/set request_qlocal_ports {req_qlocal_spare}/
