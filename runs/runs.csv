run,commit_or_date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01_floorplan_pdn,2026-12-24,2_4_floorplan_pdn (failed),,,,,,,
02_place_scan_enable,2026-12-24,3_place,-51.708,-6686.20,-0.600,,,1423778,84331
03_place_scan_enable_free,2026-12-24,3_place,-8.384,-16143.42,-0.600,,,1432064,86247
