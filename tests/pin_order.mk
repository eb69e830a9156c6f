.PHONY: pin-orders check-pin-order check-pin-order-fault

PIN_ORDER = openroad -no_init -threads 4 -exit scripts/pin_order.tcl
PIN_ORDER_ODB ?= $(FLOW_RESULTS)/3_place.odb
PIN_ORDER_WORK = build/pin_order

# These targets read the placed database and do not run the flow, so that they can be pointed at a
# results folder where another run is still writing later stages. Run place first.
pin-orders:
	test -f $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb WRITE=1 $(PIN_ORDER)

check-pin-order:
	test -f $(PIN_ORDER_ODB)
	PLACED_ODB=$(PIN_ORDER_ODB) $(PIN_ORDER)

# The compare must fail on a north order with two neighbouring ports swapped, and on a south order
# with one port 1.5 um off its placed x.
check-pin-order-fault:
	test -f $(PIN_ORDER_ODB)
	@mkdir -p $(PIN_ORDER_WORK)
	awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' \
	  constraints/pins_north.txt > $(PIN_ORDER_WORK)/pins_north_swapped.txt
	awk 'NR == 3 { $$2 = sprintf("%.3f", $$2 + 1.5) } { print }' \
	  constraints/pins_south.txt > $(PIN_ORDER_WORK)/pins_south_shifted.txt
	@PLACED_ODB=$(PIN_ORDER_ODB) NORTH_ORDER=$(PIN_ORDER_WORK)/pins_north_swapped.txt $(PIN_ORDER) \
	  > $(PIN_ORDER_WORK)/swapped.log; status=$$?; cat $(PIN_ORDER_WORK)/swapped.log; \
	if [ $$status -eq 0 ] || ! grep -q 'north: reordered' $(PIN_ORDER_WORK)/swapped.log; then \
	  echo "check-pin-order-fault: the compare did not report two swapped north ports"; exit 1; fi
	@PLACED_ODB=$(PIN_ORDER_ODB) SOUTH_ORDER=$(PIN_ORDER_WORK)/pins_south_shifted.txt $(PIN_ORDER) \
	  > $(PIN_ORDER_WORK)/shifted.log; status=$$?; cat $(PIN_ORDER_WORK)/shifted.log; \
	if [ $$status -eq 0 ] || ! grep -q 'south: .* is at x' $(PIN_ORDER_WORK)/shifted.log; then \
	  echo "check-pin-order-fault: the compare did not report a south port 1.5 um off"; exit 1; fi
	@echo "check-pin-order-fault: the compare failed on both bad orders, as it must"
