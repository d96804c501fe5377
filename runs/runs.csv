run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-23,74ecbab,synthesis,-24,,,,,19311,121087,"LANES=2; slack by the synthesis estimate; SRAMs add 13845 um2; RTL partly uncommitted"
synth-1-lanes1,2026-12-23,74ecbab,synthesis,3,,,,,12807,77308,"LANES=1 trial for sizing; slack by the synthesis estimate; SRAMs add 13845 um2"
synth-2,2026-12-23,481af4e,synthesis,-25,,,,,19877,125933,"LANES=2 kept (LANES=1 cannot reach 1.4 points a cycle); slack by the synthesis estimate"
