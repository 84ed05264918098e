run,date,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001,2026-12-20,5c6df8f (DECODER_WIDTH 32),global placement,-0.186,-0.711,-0.785,n/a,n/a,1299556,first full netlist; 39067 logic cells; ideal clocks; hold not repaired
002,2026-12-20,fee3aac + DECODER_WIDTH 16,global placement,-0.115,-0.365,-0.784,n/a,n/a,1266015,37137 logic cells; ideal clocks; hold not repaired
