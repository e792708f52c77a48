# Top flow settings with a chain limit of 400, below the length of every top chain; the chain rule must fail on them
source flow/top/settings.tcl
set scan_chain_limit 400
