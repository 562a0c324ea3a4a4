# Release 1.2: spare cells on release 1.1's final database, with release 1.1's sources and netlist

ECO2 := build/kestrel_dbf_eco2
ECO2_CONFIG := eco/config_1_2.tcl
OPENROAD_PYTHON := openroad -python -no_init -no_splash

# Same scheme as the other releases' stamps: the hash of the inputs, rewritten only when it changes
eco2_stamp = $(shell mkdir -p $(ECO2)/$1 && (echo $2; cat $2) | sha256sum > $(ECO2)/$1/inputs.$$$$ \
	&& (cmp -s $(ECO2)/$1/inputs.$$$$ $(ECO2)/$1/inputs || mv $(ECO2)/$1/inputs.$$$$ $(ECO2)/$1/inputs); \
	rm -f $(ECO2)/$1/inputs.$$$$; echo $(ECO2)/$1/inputs)

.PHONY: eco2 eco2-final eco2-views eco2-pictures eco2-signoff eco2-own-signoff spare-reach spare-reach-bad reroutes-bad scan-shift-spares-bad \
	lef-antenna-bad lef-antenna-top

eco2: $(ECO2)/eco/eco.odb
eco2-final: $(ECO2)/final/final.gds
eco2-views: $(ECO2)/views/kestrel_dbf_pins.txt $(ECO2)/views/kestrel_dbf_spares.txt

# The spares on release 1.1's final database, then its parasitics. The release's post-route rounds run
# only where the new layout misses a check, and the round with the fewest misses is kept.
$(ECO2)/eco/eco.odb: $(ECO1)/final/final.odb $(call eco2_stamp,eco,eco/release_1_2.tcl eco/spare_plan.py eco/reroutes.py $(ECO2_CONFIG) eco/config.tcl flow/config.tcl flow/libraries.tcl flow/extract.tcl flow/eco.tcl)
	rm -rf $(@D)/spares $(@D)/round*
	mkdir -p $(@D)/spares/extract
	FLOW_CONFIG=$(ECO2_CONFIG) ECO2_IN=$(ECO1)/final/final.odb ECO2_OUT=$(@D)/spares $(OPENROAD) eco/release_1_2.tcl \
		> $(@D)/spares/eco.log 2>&1 || { tail -30 $(@D)/spares/eco.log; exit 1; }
	grep -E "^(eco2|spare-plan|reroutes):" $(@D)/spares/eco.log
	$(call extract_corners,$(@D)/spares/eco.odb,$(@D)/spares/extract)
	cat $(@D)/spares/extract/extract.rpt
	input=$(@D)/spares/eco.odb; spef=$(@D)/spares/extract; kept=$(@D)/spares; \
	for round in $(ECO_ROUNDS); do \
		$(call eco_misses,$$spef/extract.rpt) || break; \
		out=$(@D)/round$$round; mkdir -p $$out/extract; \
		FLOW_CONFIG=$(ECO2_CONFIG) ECO_ROUND=$$round ECO_IN=$$input ECO_SPEF=$$spef ECO_OUT=$$out $(OPENROAD) flow/eco.tcl \
			> $$out/eco.log 2>&1 || { tail -30 $$out/eco.log; exit 1; }; \
		$(call extract_corners,$$out/eco.odb,$$out/extract) || exit 1; \
		cat $$out/extract/extract.rpt; \
		input=$$out/eco.odb; spef=$$out/extract; kept=$$out; \
	done; \
	echo "eco2: keeping $$kept"; \
	cp $$kept/eco.odb $@

$(ECO2)/final/final.odb: $(ECO2)/eco/eco.odb $(call eco2_stamp,final,flow/finish.tcl $(ECO2_CONFIG))
	mkdir -p $(@D)
	FLOW_CONFIG=$(ECO2_CONFIG) $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -30 $(@D)/finish.log; exit 1)

$(ECO2)/final/final.gds: $(ECO2)/final/final.odb $(call eco2_stamp,gds,flow/gds.py)
	klayout -b -r flow/gds.py -rd design=kestrel_dbf -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
		-rd def_file=$(ECO2)/final/final.def -rd gds_out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# The views of each corner, each in a session of its own. The LEF abstract then gets its pins' antenna
# values (flow/lef_antenna.py); the abstract without them stays in $(ECO2)/lef_antenna.
$(ECO2)/views/kestrel_dbf_pins.txt: $(ECO2)/final/final.odb $(call eco2_stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl flow/lef_antenna.py constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D) $(ECO2)/lef_antenna
	for corner in slow fast typical; do \
		FLOW_CONFIG=$(ECO2_CONFIG) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done
	mv $(@D)/kestrel_dbf.lef $(ECO2)/lef_antenna/kestrel_dbf_abstract.lef
	LEF_DB=$< LEF_TECH=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_IN=$(ECO2)/lef_antenna/kestrel_dbf_abstract.lef \
		LEF_OUT=$(@D)/kestrel_dbf.lef $(OPENROAD_PYTHON) flow/lef_antenna.py > $(ECO2)/lef_antenna/lef_antenna.log 2>&1 \
		|| { grep "^lef-antenna" $(ECO2)/lef_antenna/lef_antenna.log; tail -5 $(ECO2)/lef_antenna/lef_antenna.log; exit 1; }
	grep "^lef-antenna" $(ECO2)/lef_antenna/lef_antenna.log

# Release 1.2's own scripts write into a folder of their own. The checks of the spares and the LEF
# antenna values read release 1.2's build unless a later release that keeps them names its own.
ECO2_CHECKS := build/checks/eco2
SPARE_BUILD ?= $(ECO2)
SPARE_CHECKS ?= $(ECO2_CHECKS)

# A chip's antenna check with release 1.2's abstract must find the 400 um net into a macro input and pass
# the 20 um one; with the abstract that has no antenna values it finds neither, which is why the step exists.
lef-antenna-top:
	mkdir -p $(SPARE_CHECKS)
	FLOW_CONFIG=$(ECO2_CONFIG) LEF_MACRO=$(SPARE_BUILD)/views/kestrel_dbf.lef $(OPENROAD) tests/cases/lef_antenna_top.tcl \
		> $(SPARE_CHECKS)/lef_antenna_top.log 2>&1 || { tail -5 $(SPARE_CHECKS)/lef_antenna_top.log; exit 1; }
	grep "^lef-antenna-top" $(SPARE_CHECKS)/lef_antenna_top.log
	grep -qx "lef-antenna-top: 1 violating nets: long_in" $(SPARE_CHECKS)/lef_antenna_top.log
	FLOW_CONFIG=$(ECO2_CONFIG) LEF_MACRO=$(SPARE_BUILD)/lef_antenna/kestrel_dbf_abstract.lef $(OPENROAD) tests/cases/lef_antenna_top.tcl \
		> $(SPARE_CHECKS)/lef_antenna_top_bare.log 2>&1 || { tail -5 $(SPARE_CHECKS)/lef_antenna_top_bare.log; exit 1; }
	grep "^lef-antenna-top" $(SPARE_CHECKS)/lef_antenna_top_bare.log
	grep -qx "lef-antenna-top: 0 violating nets: " $(SPARE_CHECKS)/lef_antenna_top_bare.log

# The antenna step must fail when the abstract lacks one of the database's signal pins.
lef-antenna-bad:
	mkdir -p $(SPARE_CHECKS)
	sed '/^  PIN m_axis_tdata\[0\]$$/,/^  END m_axis_tdata\[0\]$$/d' $(SPARE_BUILD)/lef_antenna/kestrel_dbf_abstract.lef \
		> $(SPARE_CHECKS)/lef_antenna_bad.lef
	! grep -q "PIN m_axis_tdata\[0\]$$" $(SPARE_CHECKS)/lef_antenna_bad.lef
	! LEF_DB=$(SPARE_BUILD)/final/final.odb LEF_TECH=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_IN=$(SPARE_CHECKS)/lef_antenna_bad.lef \
		LEF_OUT=$(SPARE_CHECKS)/lef_antenna_bad_out.lef $(OPENROAD_PYTHON) flow/lef_antenna.py > $(SPARE_CHECKS)/lef_antenna_bad.log 2>&1
	grep "^lef-antenna" $(SPARE_CHECKS)/lef_antenna_bad.log
	grep -q "signal pins of the database are not in" $(SPARE_CHECKS)/lef_antenna_bad.log

# The spare cell file for a later metal-only fix
$(ECO2)/views/kestrel_dbf_spares.txt: $(ECO2)/final/final.odb eco/spare_file.tcl
	mkdir -p $(@D)
	FLOW_CONFIG=$(ECO2_CONFIG) $(OPENROAD) eco/spare_file.tcl > $(ECO2)/views/spare_file.log 2>&1 \
		|| (tail -20 $(ECO2)/views/spare_file.log; exit 1)

# The layout with the supply grid hidden and the spares highlighted
eco2-pictures: $(ECO2)/final/layout.png

$(ECO2)/final/layout.png: $(ECO2)/final/final.odb eco/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_ZOOM_PNG=$(@D)/layout_cluster.png PICTURE_PIXELS=560 \
		PICTURE_MATCH='^spare_' PICTURE_ZOOM_MATCH='^spare_channel_upper_trim_01_' \
		PICTURE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) eco/picture.tcl > $(@D)/layout_picture.log 2>&1

# Every register within the reach of a complete, tied cluster, on release 1.2's final database
spare-reach:
	mkdir -p $(SPARE_CHECKS)
	FLOW_CONFIG=$(ECO2_CONFIG) SPARE_DB=$(SPARE_BUILD)/final/final.odb SPARE_BEYOND=$(SPARE_CHECKS)/spare_reach_beyond.txt \
		$(OPENROAD) scripts/spare_reach.tcl \
		> $(SPARE_CHECKS)/spare_reach.log 2>&1 || { grep "^spare-reach" $(SPARE_CHECKS)/spare_reach.log | tail -16; exit 1; }
	grep "^spare-reach" $(SPARE_CHECKS)/spare_reach.log

# The same database with the east region's clusters left out must fail.
spare-reach-bad:
	mkdir -p $(SPARE_CHECKS)
	! FLOW_CONFIG=$(ECO2_CONFIG) SPARE_DB=$(SPARE_BUILD)/final/final.odb SPARE_DROP='*_east' $(OPENROAD) scripts/spare_reach.tcl \
		> $(SPARE_CHECKS)/spare_reach_bad.log 2>&1
	grep "^spare-reach" $(SPARE_CHECKS)/spare_reach_bad.log | tail -4
	grep -q "over the reach of" $(SPARE_CHECKS)/spare_reach_bad.log

# The reroute count must fail when the ECO's new nets are not named, since they are then nets that the
# start lacks.
reroutes-bad:
	mkdir -p $(ECO2_CHECKS)
	! python3 eco/reroutes.py $(ECO2)/eco/spares/start.def $(ECO2)/eco/spares/eco.def --new /dev/null \
		--out $(ECO2_CHECKS)/reroutes_bad.txt > $(ECO2_CHECKS)/reroutes_bad.log 2>&1
	grep -q "nets are new but not the ECO's" $(ECO2_CHECKS)/reroutes_bad.log

# The scan shift check must fail on release 1.2's database when the spare registers are not named,
# since they are scan flops on no chain.
scan-shift-spares-bad: $(CHECK_CELLS)
	mkdir -p $(SPARE_CHECKS)
	! SCAN_OUT=$(SPARE_CHECKS)/scan_spares_bad CHECK_CELLS=$(CHECK_CELLS) SCAN_SPARES= scripts/scan_shift.sh $(SPARE_BUILD)/final/final.odb \
		> $(SPARE_CHECKS)/scan_spares_bad.log 2>&1
	grep -q "scan flops on no chain" $(SPARE_CHECKS)/scan_spares_bad.log

# The release's sign-off run, with release 1.1's sources and netlist
eco2-signoff: eco2-final eco1-synth
	signoff run signoff/kestrel_dbf_eco2.toml --out build/signoff/eco2 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The own scripts on the release 1.2 database and views, and the reach of its spares
ECO2_CHECK_VARS := CHECK_BUILD=$(ECO2_CHECKS) CHECK_DB=$(ECO2)/final/final.odb CHECK_TREE_DB=$(ECO2)/final/final.odb \
	CHECK_SPEF_DIR=$(ECO2)/views LIBERTY_VIEWS=$(ECO2)/views VIEW_STA_DIR=$(ECO2)/views \
	VIEW_STA_REPORT=build/signoff/eco2/report.json CHECK_DESIGN_JSON=$(ECO1)/src/design.json CHECK_SPARES='spare_*'
ECO2_OWN := own-scripts spare-reach spare-reach-bad reroutes-bad scan-shift-spares-bad lef-antenna-bad lef-antenna-top

# All of them, and for make signoff the two parts: the scripts that read the views alone, and view-sta,
# which reads the sign-off run's report too
.PHONY: eco2-own-scripts eco2-view-sta
eco2-own-signoff: eco2-views eco1-src
	$(MAKE) $(ECO2_OWN) view-sta $(ECO2_CHECK_VARS)
eco2-own-scripts: eco2-views eco1-src
	$(MAKE) $(ECO2_OWN) $(ECO2_CHECK_VARS)
eco2-view-sta: eco2-views
	$(MAKE) view-sta $(ECO2_CHECK_VARS)
