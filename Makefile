# kestrel_dbf build

export FLOW_CONFIG ?= flow/config.tcl
BUILD := build/kestrel_dbf
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan scan pdn place check-floorplan check-floorplan-bad check-constraints check-constraints-bad ci-flow

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb

$(BUILD)/synth/synth.v: $(RTL) design.json flow/synth.tcl flow/config.tcl flow/abc_delay.script
	mkdir -p $(@D)
	yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E " cells$$|Chip area|sequential" $(@D)/stat.rpt

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/libraries.tcl flow/config.tcl
	mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep "^floorplan:" $(@D)/floorplan.log

$(BUILD)/scan/scan.odb: $(BUILD)/floorplan/floorplan.odb flow/scan.tcl
	mkdir -p $(@D)
	$(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)
	grep "^scan:" $(@D)/scan.log

$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb flow/pdn.tcl
	mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc
	mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/summary.rpt
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/place.png PICTURE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl \
		> $(@D)/picture.log 2>&1

check-floorplan: $(BUILD)/place/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file with a signal layer above Metal5 and on a turned SRAM.
check-floorplan-bad: $(BUILD)/place/place.odb
	! CHECK_CONFIG=tests/cases/signal_layer_too_high.tcl $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_TURN=1 $(OPENROAD) scripts/check_floorplan.tcl

check-constraints: $(BUILD)/place/place.odb
	CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl > $(BUILD)/place/check_func.log 2>&1 \
		|| (tail -30 $(BUILD)/place/check_func.log; exit 1)
	CHECK_MODE=shift $(OPENROAD) flow/check_constraints.tcl > $(BUILD)/place/check_shift.log 2>&1 \
		|| (tail -30 $(BUILD)/place/check_shift.log; exit 1)

# The constraint check must fail on constraints that name a missing port.
check-constraints-bad: $(BUILD)/place/place.odb
	! CHECK_MODE=func CHECK_SDC=tests/cases/unmatched_port.sdc $(OPENROAD) flow/check_constraints.tcl \
		> $(BUILD)/place/check_bad.log 2>&1

ci-flow: check-floorplan check-constraints
	signoff run signoff/kestrel_dbf.toml --early $(BUILD)/place/place.odb --out $(BUILD)/early -j 8

include tests/tests.mk

# Sign-off groups that need only the sources
SIGNOFF := signoff run signoff/kestrel_dbf.toml
.PHONY: bench ci test
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j 8

# The test command: what CI runs on every landing
test ci: model-test vectors-check rom-check four-state array-sim check-floorplan-bad check-constraints-bad ci-flow
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

-include scripts/checks.mk
