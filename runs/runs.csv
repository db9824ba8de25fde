run,record,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
1,001-first-synthesis,f59406e + work in progress,synth,,,,,,22260,"LANES 32: 98,637 cells, estimate misses the clock by 143 ps"
2,002-reset-bound,9e186c2 + work in progress,place,-114.6,-66621.7,-5.1,,,24199,"resets bounded at 600 ps on every path, no setup repair"
3,002-reset-bound,9e186c2 + work in progress,place,-48.5,-9125.1,-4.6,,,24419,"resets bounded at their clear pins, setup repair after legalizing"
4,003-synthesis-effort,f688cea,place,-0.1,-0.1,-5.2,,,24081,"LANES 29, synthesis effort medium, 96,234 cells"
5,003-synthesis-effort,f688cea,place,-0.1,-0.1,-5.2,,,24081,"LANES 29, synthesis effort high: the same netlist"
6,004-floorplan-check,f688cea,place,,,,,,,"floorplan check on run 4 and on a copy with a pin moved"
7,,f688cea,place,0.0,0.0,-5.5,,,24081,"macro grid straps moved off the macros' pin edges: 487 missing M4 to M5 vias gone"
