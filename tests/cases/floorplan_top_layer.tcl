set settings(MAX_ROUTING_LAYER) {TopMetal1}
set settings(MIN_ROUTING_LAYER) {Metal2}
set settings(IO_PLACER_H) {Metal3}
set settings(IO_PLACER_V) {Metal2}
set settings(MACRO_PLACE_HALO) {20 20}
set settings(FLOORPLAN_UTILIZATION) {52}
set settings(FLOORPLAN_ASPECT) {5}
set settings(SCAN_MAX_LENGTH) {1000}
