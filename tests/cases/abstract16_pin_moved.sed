/^  PIN rx_in_data\[0\]$/,/^  END rx_in_data\[0\]$/s/RECT  0 7\.744 0\.07 7\.776 ;/RECT  0 7.808 0.07 7.84 ;/
