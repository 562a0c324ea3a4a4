# Release 1.1: the patch on a copy of the sources, its synthesis and bench

ECO1 := build/kestrel_dbf_eco1
ECO1_PATCH := eco/release_1_1.patch
ECO1_SOURCES := design.json $(sort $(shell find rtl tb model tests constraints doc -type f -not -path '*/__pycache__/*'))

# Same scheme as the release's stamps: the hash of the inputs, rewritten only when it changes
eco1_stamp = $(shell mkdir -p $(ECO1)/$1 && (echo $2; cat $2) | sha256sum > $(ECO1)/$1/inputs.$$$$ \
	&& (cmp -s $(ECO1)/$1/inputs.$$$$ $(ECO1)/$1/inputs || mv $(ECO1)/$1/inputs.$$$$ $(ECO1)/$1/inputs); \
	rm -f $(ECO1)/$1/inputs.$$$$; echo $(ECO1)/$1/inputs)

.PHONY: eco1-src eco1-synth eco1-tests eco1-bench eco1 eco1-final eco1-views eco1-pictures eco1-signoff eco1-own-signoff

eco1-src: $(ECO1)/src/patched
eco1-synth: $(ECO1)/synth/synth.v

# No fuzz, so that every hunk matches its context exactly. Offsets are accepted, since the bench may
# grow ahead of the patch.
$(ECO1)/src/patched: $(call eco1_stamp,patch,$(ECO1_SOURCES) $(ECO1_PATCH))
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp --parents $(ECO1_SOURCES) $(ECO1)/src
	patch -p1 -F 0 -N -d $(ECO1)/src < $(ECO1_PATCH) > $(ECO1)/patch.log 2>&1 || (cat $(ECO1)/patch.log; exit 1)
	touch $@

# The release's own synthesis script, with the copy's design.json and build folder
$(ECO1)/synth/synth.v: $(ECO1)/src/patched $(call eco1_stamp,synth,eco/config.tcl flow/config.tcl flow/synth.tcl flow/abc_delay.script)
	mkdir -p $(@D)
	FLOW_CONFIG=eco/config.tcl yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E " cells$$|Chip area|sequential" $(@D)/stat.rpt

# Model self-check and vector files of the copy
eco1-tests: $(ECO1)/src/patched
	python3 $(ECO1)/src/tests/test_model.py
	mkdir -p $(ECO1)/vectors
	python3 $(ECO1)/src/tests/cases/gen_vectors.py --out $(ECO1)/vectors
	cmp $(ECO1)/vectors/vectors_stim.mem $(ECO1)/src/tests/cases/vectors_stim.mem
	cmp $(ECO1)/vectors/vectors_expect.mem $(ECO1)/src/tests/cases/vectors_expect.mem

eco1-bench: $(ECO1)/src/patched
	signoff run signoff/kestrel_dbf_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1_bench -j 8

eco1: $(ECO1)/eco/eco.odb
eco1-final: $(ECO1)/final/final.gds
eco1-views: $(ECO1)/views/kestrel_dbf_pins.txt

# The patch on release 1.0's final database, then its parasitics. The release's post-route rounds run
# only where the patched layout misses a check, and the round with the fewest misses is kept.
$(ECO1)/eco/eco.odb: $(BUILD)/final/final.odb $(call eco1_stamp,eco,eco/release_1_1.tcl eco/config.tcl flow/config.tcl flow/libraries.tcl flow/extract.tcl flow/eco.tcl)
	rm -rf $(@D)/patch $(@D)/round*
	mkdir -p $(@D)/patch/extract
	FLOW_CONFIG=eco/config.tcl ECO1_IN=$(BUILD)/final/final.odb ECO1_OUT=$(@D)/patch $(OPENROAD) eco/release_1_1.tcl \
		> $(@D)/patch/eco.log 2>&1 || { tail -30 $(@D)/patch/eco.log; exit 1; }
	grep "^eco1:" $(@D)/patch/eco.log | grep -v " at "
	$(call extract_corners,$(@D)/patch/eco.odb,$(@D)/patch/extract)
	cat $(@D)/patch/extract/extract.rpt
	input=$(@D)/patch/eco.odb; spef=$(@D)/patch/extract; kept=$(@D)/patch; \
	for round in $(ECO_ROUNDS); do \
		$(call eco_misses,$$spef/extract.rpt) || break; \
		out=$(@D)/round$$round; mkdir -p $$out/extract; \
		FLOW_CONFIG=eco/config.tcl ECO_ROUND=$$round ECO_IN=$$input ECO_SPEF=$$spef ECO_OUT=$$out $(OPENROAD) flow/eco.tcl \
			> $$out/eco.log 2>&1 || { tail -30 $$out/eco.log; exit 1; }; \
		$(call extract_corners,$$out/eco.odb,$$out/extract) || exit 1; \
		cat $$out/extract/extract.rpt; \
		input=$$out/eco.odb; spef=$$out/extract; kept=$$out; \
	done; \
	echo "eco1: keeping $$kept"; \
	cp $$kept/eco.odb $@

# Final database, GDS and views with the release's own scripts, from the copy's settings
$(ECO1)/final/final.odb: $(ECO1)/eco/eco.odb $(call eco1_stamp,final,flow/finish.tcl eco/config.tcl)
	mkdir -p $(@D)
	FLOW_CONFIG=eco/config.tcl $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -30 $(@D)/finish.log; exit 1)

$(ECO1)/final/final.gds: $(ECO1)/final/final.odb $(call eco1_stamp,gds,flow/gds.py)
	klayout -b -r flow/gds.py -rd design=kestrel_dbf -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
		-rd def_file=$(ECO1)/final/final.def -rd gds_out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

$(ECO1)/views/kestrel_dbf_pins.txt: $(ECO1)/final/final.odb $(call eco1_stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D)
	for corner in slow fast typical; do \
		FLOW_CONFIG=eco/config.tcl VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done

# The layout with the supply grid hidden and the cells of the patch highlighted
eco1-pictures: $(ECO1)/final/layout.png

$(ECO1)/final/layout.png: $(ECO1)/final/final.odb eco/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_ZOOM_PNG=$(@D)/layout_lane0.png PICTURE_PIXELS=560 \
		PICTURE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) eco/picture.tcl > $(@D)/layout_picture.log 2>&1

# The release's sign-off run
eco1-signoff: eco1-final eco1-synth
	signoff run signoff/kestrel_dbf_eco1.toml --out build/signoff/eco1 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The own scripts on the release 1.1 database and views
ECO1_CHECKS := build/checks/eco1

ECO1_CHECK_VARS := CHECK_BUILD=$(ECO1_CHECKS) CHECK_DB=$(ECO1)/final/final.odb CHECK_TREE_DB=$(ECO1)/final/final.odb \
	CHECK_SPEF_DIR=$(ECO1)/views LIBERTY_VIEWS=$(ECO1)/views VIEW_STA_DIR=$(ECO1)/views \
	VIEW_STA_REPORT=build/signoff/eco1/report.json CHECK_DESIGN_JSON=$(ECO1)/src/design.json

# All of them, and for make signoff the two parts: the scripts that read the views alone, and view-sta,
# which reads the sign-off run's report too
.PHONY: eco1-own-scripts eco1-view-sta
eco1-own-signoff: eco1-views eco1-src
	$(MAKE) own-signoff $(ECO1_CHECK_VARS)
eco1-own-scripts: eco1-views eco1-src
	$(MAKE) own-scripts $(ECO1_CHECK_VARS)
eco1-view-sta: eco1-views
	$(MAKE) view-sta $(ECO1_CHECK_VARS)

# What CI runs on release 1.1: the copy's model and vectors, its synthesis held to the constraints, and
# the bench, coverage and mutants on the patched RTL
.PHONY: eco1-ci
eco1-ci: eco1-tests eco1-synth
	signoff run signoff/kestrel_dbf_eco1.toml --early $(ECO1)/synth/synth.v -j 8
	signoff run signoff/kestrel_dbf_eco1.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco1_ci -j 8
