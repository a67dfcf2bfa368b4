s/grep -q -F -- "\$item" "\$log" || found=\$?/true/
