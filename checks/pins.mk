# Include after flow/slice.mk, flow/top.mk and checks/flat.mk.

PINS_OUT ?= build/pins

.PHONY: slice-pin-table top-port-table pin-placement pin-placement-bad

# pin tables of both levels, one row for each pin shape
SLICE_PIN_LEF ?= $(SLICE_VIEWS)/$(SLICE).lef
SLICE_PIN_TABLE ?= $(SLICE_VIEWS)/$(SLICE)_pins.csv
TOP_PORT_DEF ?= $(TOP_OUT)/final.def
TOP_PORT_TABLE ?= $(TOP_VIEWS)/$(TOP)_ports.csv

slice-pin-table: $(SLICE_PIN_TABLE)
top-port-table: $(TOP_PORT_TABLE)

$(SLICE_PIN_TABLE): $(SLICE_PIN_LEF) flow/slice/pin_table.py
	@mkdir -p $(@D)
	python3 -B flow/slice/pin_table.py $(SLICE_PIN_LEF) $@

$(TOP_PORT_TABLE): $(TOP_PORT_DEF) flow/top/port_table.py flow/slice/pin_table.py
	@mkdir -p $(@D)
	python3 -B flow/top/port_table.py $(TOP_PORT_DEF) $@

# slice pins at the top: the committed table against the abstract that the top
# read, every instance against the table, and the wires at every pin
# The DEF is no prerequisite, so that this check never starts the layout flow.
PIN_TABLE ?= handoff/transposer_slice/transposer_slice_pins.csv
PIN_SLICE_LEF ?= $(TOP_SLICE_LEF)
PIN_TOP_DEF ?= $(TOP_OUT)/8_detail_place.def
PIN_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PIN_SLICE_COUNT := 8

# $(call pin_placement,TOP_DEF,TABLE)
pin_placement = python3 -B checks/pin_placement.py --table $(2) --def $(1) --slice-lef $(PIN_SLICE_LEF) \
    --tech-lef $(PIN_TECH_LEF) --count $(PIN_SLICE_COUNT)

pin-placement:
	$(call pin_placement,$(PIN_TOP_DEF),$(PIN_TABLE))

# lane 2 mirrored, lane 5 one pin slot east and two rows of the table swapped
# Without wires in the DEF, the moved lane cannot be told apart and only the
# other two faults are required.
PINS_BAD := $(PINS_OUT)/bad
pins_bad_log := $(PINS_BAD)/pin_placement.log

pin-placement-bad:
	@mkdir -p $(PINS_BAD)
	python3 -B tests/cases/pin_placement/misplace_slices.py $(PIN_TOP_DEF) $(PINS_BAD)/top.def
	python3 -B tests/cases/pin_placement/swap_rows.py $(PIN_TABLE) $(PINS_BAD)/pins.csv
	if $(call pin_placement,$(PINS_BAD)/top.def,$(PINS_BAD)/pins.csv) > $(pins_bad_log) 2>&1; \
	    then echo "pin placement check passed a mirrored slice, a moved slice and a reordered table"; exit 1; fi
	grep -E '^table .* rows differ .*FAIL$$' $(pins_bad_log)
	grep -E '^gen_slice\[2\]\.u_slice .* FN: .*FAIL$$' $(pins_bad_log)
	grep -E '^routing: none|^gen_slice\[5\]\.u_slice .* ([0-9]+) of \1 pins at their table offsets, wires reach .*FAIL$$' \
	    $(pins_bad_log)
	grep -E '^gen_slice\[0\]\.u_slice .*PASS$$' $(pins_bad_log) > /dev/null
	grep -E '^pin placement: FAIL$$' $(pins_bad_log) > /dev/null
