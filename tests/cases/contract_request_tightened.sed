s/^set request_control_latest .*/set request_control_latest 300/
