# Chain 5 of the partition loses its lockup latch input, so every partition cuts chip chain 5.
/ scan_lockup_5 (/,/;/s/\.D([^)]*)/.D(1'b0)/
