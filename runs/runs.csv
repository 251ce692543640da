run,date,commit,stage reached,WNS (ns),TNS (ns),worst hold (ns),overflow,DRC count,cell area (um2),note
synth-1,2026-12-25,0359e54,synthesis,,,,,,933514,first synthesis at LANES = 4: 59245 cells and 14 macros; slacks by ideal clocks and fan-out wires only
place-1,2026-12-25,4b39da8,detailed placement,0.239,0.000,,,,936235,slow corner with placement parasitics; target density 0.80 after repair_design
