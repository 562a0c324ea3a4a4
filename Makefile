# kestrel_dbf build

export FLOW_CONFIG ?= flow/config.tcl
BUILD := build/kestrel_dbf
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# A fresh checkout gives every source a new date while build/ is kept, so each stage depends on a
# stamp holding the hash of its own inputs and the settings. The stamp is rewritten only when that
# hash changes. The new hash goes to a file named by the shell's process number, because the steps of
# make signoff read these makefiles in several makes at once.
stamp = $(shell mkdir -p $(BUILD)/$1 && cat $2 $(FLOW_CONFIG) | sha256sum > $(BUILD)/$1/inputs.$$$$ \
	&& (cmp -s $(BUILD)/$1/inputs.$$$$ $(BUILD)/$1/inputs || mv $(BUILD)/$1/inputs.$$$$ $(BUILD)/$1/inputs); \
	rm -f $(BUILD)/$1/inputs.$$$$; echo $(BUILD)/$1/inputs)

.PHONY: synth floorplan scan pdn place cts route extract eco final views pictures drop-maps check-floorplan check-floorplan-bad \
	check-constraints check-constraints-bad ci-flow

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
extract: $(BUILD)/extract/extract.rpt
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.gds
views: $(BUILD)/views/kestrel_dbf_pins.txt

$(BUILD)/synth/synth.v: $(call stamp,synth,$(RTL) design.json flow/synth.tcl flow/abc_delay.script)
	mkdir -p $(@D)
	yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E " cells$$|Chip area|sequential" $(@D)/stat.rpt

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v $(call stamp,floorplan,flow/floorplan.tcl flow/libraries.tcl)
	mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep "^floorplan:" $(@D)/floorplan.log

$(BUILD)/scan/scan.odb: $(BUILD)/floorplan/floorplan.odb $(call stamp,scan,flow/scan.tcl)
	mkdir -p $(@D)
	$(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)
	grep "^scan:" $(@D)/scan.log

$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb $(call stamp,pdn,flow/pdn.tcl)
	mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb $(call stamp,place,flow/place.tcl flow/scan_stitch.tcl flow/layer_rc.tcl constraints/func.sdc)
	mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/summary.rpt
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/place.png PICTURE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl \
		> $(@D)/picture.log 2>&1

$(BUILD)/cts/cts.odb: $(BUILD)/place/place.odb $(call stamp,cts,flow/cts.tcl flow/layer_rc.tcl constraints/func.sdc)
	mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; exit 1)
	grep "^cts:" $(@D)/cts.log

# The router must end with no marker, since sign-off allows none.
$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb $(call stamp,route,flow/route.tcl flow/route_antenna.tcl flow/layer_rc.tcl constraints/func.sdc)
	mkdir -p $(@D)
	$(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
	$(OPENROAD) flow/route_antenna.tcl > $(@D)/route_antenna.log 2>&1 || (tail -30 $(@D)/route_antenna.log; exit 1)
	test "$$(cat $(@D)/route.log $(@D)/route_antenna.log | grep 'Number of violations' | tail -1 | sed 's/.*= *\([0-9]*\).*/\1/')" = 0 \
		|| (grep 'Number of violations' $(@D)/route_antenna.log | tail -1; rm $@; exit 1)

# Pictures of the final layout for the run records: the layout with the supply grid hidden, and the
# clock nets alone
pictures: $(BUILD)/final/layout.png $(BUILD)/final/clock.png

$(BUILD)/final/layout.png: $(BUILD)/final/final.odb
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_PIXELS=560 PICTURE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl > $(@D)/layout_picture.log 2>&1

$(BUILD)/final/clock.png: $(BUILD)/final/final.odb
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_PIXELS=700 QT_QPA_PLATFORM=offscreen \
		PICTURE_HIDE="Nets/Signal Nets/Power Nets/Ground Nets/Reset Instances/StdCells/* Instances/Physical/*" \
		$(OPENROAD) flow/picture.tcl > $(@D)/clock_picture.log 2>&1

# Drop maps of both rails from the last whole sign-off run's static analysis
drop-maps:
	python3 scripts/drop_map.py build/signoff/full/ir/VDD.voltage.csv build/signoff/full/drop_VDD.png --bin-um 8
	python3 scripts/drop_map.py build/signoff/full/ir/VSS.voltage.csv build/signoff/full/drop_VSS.png --bin-um 8 --ground

# Parasitics and timing of a routed database, one session a corner as in the sign-off
extract_corners = (for corner in slow fast typical; do \
		EXTRACT_CORNER=$$corner EXTRACT_DB=$1 EXTRACT_OUT=$2 $(OPENROAD) flow/extract.tcl > $2/extract_$$corner.log 2>&1 \
			|| { tail -20 $2/extract_$$corner.log; exit 1; }; \
	done; \
	for corner in slow fast typical; do echo "$$corner:"; cat $2/$$corner.rpt; done > $2/extract.rpt)

$(BUILD)/extract/extract.rpt: $(BUILD)/route/route.odb $(call stamp,extract,flow/extract.tcl constraints/func.sdc)
	mkdir -p $(@D)
	$(call extract_corners,$<,$(@D))
	cat $@

# Post-route repair on those parasitics, then the parasitics of its result, and another round while a
# miss is left. Rounds can trade one miss for another, so the round with the fewest misses is kept. The
# router must end with no marker, and eco.tcl fails otherwise.
eco_misses = grep -qE "slack (max|min) -|(endpoints|violators) [1-9]" $1
ECO_ROUNDS := 1 2 3 4

$(BUILD)/eco/eco.odb: $(BUILD)/extract/extract.rpt $(call stamp,eco,flow/eco.tcl flow/extract.tcl flow/layer_rc.tcl constraints/func.sdc)
	rm -rf $(@D)/round*
	input=$(BUILD)/route/route.odb; spef=$(BUILD)/extract; \
	for round in $(ECO_ROUNDS); do \
		out=$(@D)/round$$round; mkdir -p $$out/extract; \
		ECO_ROUND=$$round ECO_IN=$$input ECO_SPEF=$$spef ECO_OUT=$$out $(OPENROAD) flow/eco.tcl > $$out/eco.log 2>&1 \
			|| { tail -30 $$out/eco.log; exit 1; }; \
		grep "^eco:" $$out/eco.log; \
		$(call extract_corners,$$out/eco.odb,$$out/extract) || exit 1; \
		cat $$out/extract/extract.rpt; \
		input=$$out/eco.odb; spef=$$out/extract; \
		$(call eco_misses,$$out/extract/extract.rpt) || break; \
	done; \
	best=$$(for report in $(@D)/round*/extract/extract.rpt; do \
		awk -v round=$$(dirname $$(dirname $$report)) '/endpoints|violators/ { misses += $$NF } \
			/^slow:/ { slow = 1 } slow && /worst slack max/ { wns = $$NF; slow = 0 } \
			END { printf "%d %.3f %s\n", misses, -wns, round }' $$report; done | sort -k1,1n -k2,2n | head -1 | cut -d" " -f3); \
	echo "eco: keeping $$best"; \
	cp $$best/eco.odb $@

$(BUILD)/final/final.odb: $(BUILD)/eco/eco.odb $(call stamp,final,flow/finish.tcl flow/gds.py)
	mkdir -p $(@D)
	$(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -30 $(@D)/finish.log; exit 1)

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb
	klayout -b -r flow/gds.py -rd design=kestrel_dbf -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
		-rd def_file=$(BUILD)/final/final.def -rd gds_out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	PICTURE_DB=$< PICTURE_PNG=$(@D)/final.png PICTURE_PIXELS=1000 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
		> $(@D)/picture.log 2>&1

# One session a corner, since a view written with several corners loaded takes the slow clock-to-output.
$(BUILD)/views/kestrel_dbf_pins.txt: $(BUILD)/final/final.odb $(call stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D)
	rm -f $(@D)/*.sdc
	for corner in slow fast typical; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done

# Feed points for the sign-off's drop analysis, committed with this generator
.PHONY: power-sources
power-sources: $(BUILD)/pdn/pdn.odb
	$(OPENROAD) scripts/power_sources.tcl

check-floorplan: $(BUILD)/place/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file with a signal layer above Metal5, on a turned SRAM and on a
# Metal1 rail across an SRAM.
check-floorplan-bad: $(BUILD)/place/place.odb
	! CHECK_CONFIG=tests/cases/signal_layer_too_high.tcl $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_TURN=1 $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_RAIL=1 $(OPENROAD) scripts/check_floorplan.tcl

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

# Release 1.0's whole sign-off run
.PHONY: full-signoff
full-signoff: final
	$(SIGNOFF) --out build/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The kit's density rules on the GDS of releases 1.1 and 1.2, which have no fill yet; the misses stand in
# signoff/pending.
.PHONY: density eco2-density
density: eco1-final eco1-src
	signoff run signoff/kestrel_dbf_eco1_density.toml --only drc --out build/signoff/eco1_density -j $(SIGNOFF_CORES)
eco2-density: eco2-final eco1-src
	signoff run signoff/kestrel_dbf_eco2_density.toml --only drc --out build/signoff/eco2_density -j $(SIGNOFF_CORES)

# All five releases from the sources. The flow builds them as a chain, each ECO on the previous
# release's final database: release 1.0 to GDS, then the release 1.1 ECO, the release 1.2 spares, the
# release 1.3 fill and the release 1.4 metal fix. A release's sign-off run and density run start once
# its final layout is written, beside the rest of the chain and the other releases' runs, and releases
# 1.3 and 1.4 get a run under the release bars once their sign-off run has ended (it compares the figures
# with the rows that the sign-off run writes under --record). A release's own scripts start once its
# views are written, and view-sta, which compares the views with the sign-off run's report, once that
# run has ended.
#
# The chain is the longest path, then release 1.4's sign-off run, release-bar run and own scripts. Make
# has no priorities: when a job ends, it may hand the free job to any step that is ready, ahead of the
# chain's next stage (in run 16 the release 1.3 database waited 26 minutes for one, for a stage of 12
# seconds). So make runs more jobs than the steps that can be ready beside the chain, and the CPU is
# shared by priority instead: the chain and the steps of releases 1.4 and 1.5 run at normal priority,
# and the steps of releases 1.0 to 1.3 at nice $(SIGNOFF_NICE), so that they take the cores that those
# leave idle. The own scripts of releases 1.0 to 1.4 wait for the chain's end as well.
#
# Memory: each sign-off, density or release-bar run takes up to about 12 GB in its drc check (four
# KLayout lanes and the run itself); in run 17 seven of them overlapped and left 2 GB of the 47 free.
# These runs therefore wait for a slot (scripts/slot.sh): releases 1.0 to 1.3 share SIGNOFF_EARLY_SLOTS
# slots and release 1.4 has SIGNOFF_LATE_SLOTS of its own, so that its runs never wait for the earlier
# releases'. A step that waits for a slot holds a make job and no core, hence the job count. The own
# scripts are not slotted, and each release's run in parallel under make's job server. In run 19 the
# memory in use still reached 41.8 GB, with four slotted runs and the own scripts of every release with
# their simulations' builds at once, so the steps of releases 1.0 to 1.3 also run with their OOM score
# raised by SIGNOFF_OOM (choom): if the memory runs out, one of theirs is ended, not one of release 1.4's.
# Release 1.4 has one slot since run 19, where it had two: its sign-off and density runs overlapped in
# the 19 minutes over 38 GB, and the earlier releases' runs ended 1 h 05 min after release 1.4's last,
# so one slot would have taken about 6 GB off the peak (the density run's KLayout lanes and the run
# itself at 22:01) and added nothing to the run's time. Run 20 ran it: release 1.4's last run ended
# 10 minutes before the run did (3 h 53 min), but the memory peaked at 42.9 GB all the same, with three
# slotted runs and the own scripts of all five releases (below).
# Release 1.5's runs share release 1.4's late slot, so the six late runs follow one another. In run 24
# they ran from 16:37 to 18:35 without a gap and ended the run (3 h 13 min), with memory at 30.6 GB at
# most.
#
# The flow stages run 8 threads (flow/config.tcl), one stage after another. Sign-off and density runs
# get -j 4, and the own scripts build their simulations with 4. build/signoff/status/load.txt keeps the
# load average and the memory in use (MB) every 20 s, and each step's start and end are kept beside its
# exit code.
#
# Each step runs its target in a make of its own and keeps the exit code in build/signoff/status, so
# that a release's own scripts still run after its sign-off run has failed. That make takes the step's
# prerequisites as built (-o), so that a source edited during the run cannot start a second build of a
# stage that another step is reading. The exit code of the make that runs the chain is kept too. A dry
# run (make -n) keeps none. Each step's output is printed in one piece when it ends (--output-sync). At
# the end every exit code is listed, and make signoff fails when one is not 0 or is missing. A sign-off
# run that ends OPEN exits 0, so an open item stops nothing here; a release-bar run fails on any open
# item.
#
# The own scripts of all five releases run side by side, and in run 20 the memory peaked at 42.9 GB
# while they built their simulations (five Verilator builds of about 1.5 GB each, with their compilers,
# beside three slotted runs). Their Verilator builds (scan shift and idle power) therefore take a slot
# of a third pool, SIGNOFF_BUILD_SLOTS of them (BUILD_POOL and BUILD_SLOTS in the scripts' settings).
# In run 21, the first make signoff with the pool, the memory peaked at 34.0 GB, and release 1.4's own
# scripts, whose builds got their slots last, ended 8 minutes after the last slotted run.
#
# With --record in SIGNOFF_FLAGS, each of the five sign-off runs rewrites its own rows of
# runs/signoff.csv as it ends. signoff help does not say that two runs may do this at once. The
# installed version locks the file while it writes, but a version that does not could lose the rows of
# one of two runs that end together. Check the file's diff before committing it.
SIGNOFF_CORES := 4
SIGNOFF_JOBS := 14
SIGNOFF_NICE := 10
SIGNOFF_OOM := 500
SIGNOFF_EARLY_SLOTS := 2
SIGNOFF_LATE_SLOTS := 1
SIGNOFF_BUILD_SLOTS := 2
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_LATE := eco4-signoff eco4-density eco4-release eco4-own-scripts eco4-view-sta \
	eco5-signoff eco5-density eco5-release eco5-own-scripts eco5-view-sta
SIGNOFF_EARLY := full-signoff eco1-signoff eco2-signoff eco3-signoff density eco2-density eco3-density eco3-release \
	own-scripts view-sta eco1-own-scripts eco1-view-sta eco2-own-scripts eco2-view-sta eco3-own-scripts eco3-view-sta \
	antenna-strict-1.0 antenna-strict-1.1 antenna-strict-1.2 antenna-strict-1.3
SIGNOFF_HEAVY := full-signoff eco1-signoff eco2-signoff eco3-signoff density eco2-density eco3-density eco3-release \
	eco4-signoff eco4-density eco4-release eco5-signoff eco5-density eco5-release
SIGNOFF_STEPS := $(SIGNOFF_LATE) $(SIGNOFF_EARLY)
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS:%=$(SIGNOFF_STATUS)/%)
signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(if $(dry_run),,(while :; do echo "$$(date +%T) load $$(cut -d' ' -f1-3 /proc/loadavg) used_mb $$(free -m | awk '/^Mem:/ { print $$3 }')"; \
		sleep 20; done) > $(SIGNOFF_STATUS)/load.txt 2>&1 & sampler=$$!;) \
	$(MAKE) -j $(SIGNOFF_JOBS) -k --output-sync signoff-steps$(if $(dry_run),, ; echo $$? > $(SIGNOFF_STATUS)/chain; kill $$sampler)
	status=0; for step in chain $(SIGNOFF_STEPS); do \
		if [ -f $(SIGNOFF_STATUS)/$$step ]; then echo "signoff: $$step exit $$(cat $(SIGNOFF_STATUS)/$$step)" \
			"$$(cat $(SIGNOFF_STATUS)/$$step.time 2>/dev/null | tr '\n' ' ')"; \
		else echo "signoff: $$step did not run"; fi; \
		grep -qx 0 $(SIGNOFF_STATUS)/$$step 2>/dev/null || status=1; \
	done; exit $$status

# The chain comes first.
signoff-steps: eco5-final eco2-pictures eco3-pictures eco4-pictures $(SIGNOFF_STEPS:%=$(SIGNOFF_STATUS)/%)

$(SIGNOFF_STEPS:%=$(SIGNOFF_STATUS)/%):
	$(if $(dry_run),,echo "start $$(date +%T)" > $@.time;) \
	$(if $(filter $(SIGNOFF_HEAVY),$(@F)),scripts/slot.sh $(SIGNOFF_STATUS)/$(if $(filter $(SIGNOFF_EARLY),$(@F)),early $(SIGNOFF_EARLY_SLOTS),late $(SIGNOFF_LATE_SLOTS))) \
	$(if $(filter $(SIGNOFF_EARLY),$(@F)),nice -n $(SIGNOFF_NICE) choom -n $(SIGNOFF_OOM) --) \
		env BUILD_POOL=$(SIGNOFF_STATUS)/build BUILD_SLOTS=$(SIGNOFF_BUILD_SLOTS) $(MAKE) $(@F) \
		$(addprefix -o ,$(filter-out $(SIGNOFF_STATUS)/%,$^))$(if $(dry_run),, ; echo $$? > $@; echo "end $$(date +%T)" >> $@.time)

# What each step waits for
$(SIGNOFF_STATUS)/full-signoff: final
$(SIGNOFF_STATUS)/eco1-signoff: eco1-final eco1-synth
$(SIGNOFF_STATUS)/eco2-signoff: eco2-final eco1-synth
$(SIGNOFF_STATUS)/eco3-signoff: eco3-final eco1-synth
$(SIGNOFF_STATUS)/eco4-signoff: eco4-final eco4-synth
$(SIGNOFF_STATUS)/eco5-signoff: eco5-final eco5-synth
$(SIGNOFF_STATUS)/density: eco1-final eco1-src
$(SIGNOFF_STATUS)/eco2-density: eco2-final eco1-src
$(SIGNOFF_STATUS)/eco3-density: eco3-final eco1-src
$(SIGNOFF_STATUS)/eco4-density: eco4-final eco4-src
$(SIGNOFF_STATUS)/eco5-density: eco5-final eco5-src
$(SIGNOFF_STATUS)/own-scripts: views
$(SIGNOFF_STATUS)/eco1-own-scripts: eco1-views eco1-src
$(SIGNOFF_STATUS)/eco2-own-scripts: eco2-views eco1-src
$(SIGNOFF_STATUS)/eco3-own-scripts: eco3-views eco1-src
$(SIGNOFF_STATUS)/eco4-own-scripts: eco4-views eco4-src
$(SIGNOFF_STATUS)/eco5-own-scripts: eco5-views eco5-src
$(SIGNOFF_STATUS)/antenna-strict-1.0: final
$(SIGNOFF_STATUS)/antenna-strict-1.1: eco1-final
$(SIGNOFF_STATUS)/antenna-strict-1.2: eco2-final
$(SIGNOFF_STATUS)/antenna-strict-1.3: eco3-final
$(SIGNOFF_STATUS)/view-sta: $(SIGNOFF_STATUS)/full-signoff views
$(SIGNOFF_STATUS)/eco1-view-sta: $(SIGNOFF_STATUS)/eco1-signoff eco1-views
$(SIGNOFF_STATUS)/eco2-view-sta: $(SIGNOFF_STATUS)/eco2-signoff eco2-views
$(SIGNOFF_STATUS)/eco3-view-sta: $(SIGNOFF_STATUS)/eco3-signoff eco3-views
$(SIGNOFF_STATUS)/eco4-view-sta: $(SIGNOFF_STATUS)/eco4-signoff eco4-views
$(SIGNOFF_STATUS)/eco5-view-sta: $(SIGNOFF_STATUS)/eco5-signoff eco5-views
$(SIGNOFF_STATUS)/own-scripts $(SIGNOFF_STATUS)/eco1-own-scripts $(SIGNOFF_STATUS)/eco2-own-scripts \
	$(SIGNOFF_STATUS)/eco3-own-scripts $(SIGNOFF_STATUS)/eco4-own-scripts $(SIGNOFF_STATUS)/antenna-strict-1.0 \
	$(SIGNOFF_STATUS)/antenna-strict-1.1 $(SIGNOFF_STATUS)/antenna-strict-1.2 $(SIGNOFF_STATUS)/antenna-strict-1.3: | eco5-final

# A release-bar run compares the figures with the rows that the release's sign-off run writes.
$(SIGNOFF_STATUS)/eco3-release: eco3-final eco1-synth | $(SIGNOFF_STATUS)/eco3-signoff
$(SIGNOFF_STATUS)/eco4-release: eco4-final eco4-synth | $(SIGNOFF_STATUS)/eco4-signoff
$(SIGNOFF_STATUS)/eco5-release: eco5-final eco5-synth | $(SIGNOFF_STATUS)/eco5-signoff

# Release 1.4's density run waits for its sign-off run, so that the one slot goes to the sign-off first.
$(SIGNOFF_STATUS)/eco4-density: | $(SIGNOFF_STATUS)/eco4-signoff
$(SIGNOFF_STATUS)/eco5-density: | $(SIGNOFF_STATUS)/eco5-signoff

# The test command: what CI runs on every landing
test ci: model-test vectors-check rom-check four-state array-sim check-floorplan-bad check-constraints-bad ci-flow eco1-ci eco4-ci eco5-ci \
	net-match-cases
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci -j 8
	signoff validate signoff/kestrel_dbf_eco2.toml
	signoff validate signoff/kestrel_dbf_eco2_density.toml
	signoff validate signoff/kestrel_dbf_eco3.toml
	signoff validate signoff/kestrel_dbf_eco3_density.toml
	signoff validate signoff/kestrel_dbf_eco4.toml
	signoff validate signoff/kestrel_dbf_eco4_density.toml
	signoff validate signoff/kestrel_dbf_eco5.toml
	signoff validate signoff/kestrel_dbf_eco5_density.toml

-include scripts/checks.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco5.mk
