.PHONY: pin-table check-pin-table test-pin-table-negative

pin-table:
	python3 scripts/pin_table.py write

check-pin-table:
	python3 scripts/pin_table.py check

test-pin-table-negative:
	scripts/test_pin_table.sh $(BUILD)/handoff/pin_table
