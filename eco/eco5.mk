# Release 1.5: the APB read data and error left without reset, on release 1.4's final database

ECO5 := build/kestrel_dbf_eco5
ECO5_PATCHES := eco/release_1_4.patch eco/release_1_5.patch

eco5_stamp = $(shell mkdir -p $(ECO5)/$1 && (echo $2; cat $2) | sha256sum > $(ECO5)/$1/inputs.$$$$ \
	&& (cmp -s $(ECO5)/$1/inputs.$$$$ $(ECO5)/$1/inputs || mv $(ECO5)/$1/inputs.$$$$ $(ECO5)/$1/inputs); \
	rm -f $(ECO5)/$1/inputs.$$$$; echo $(ECO5)/$1/inputs)

.PHONY: eco5-src eco5-synth eco5-tests eco5-ci eco5-four-state eco5-resetcut-bad

eco5-src: $(ECO5)/src/patched
eco5-synth: $(ECO5)/synth/synth.v

# Release 1.1's patched copy, then the patches of releases 1.4 and 1.5 on it, with no fuzz
$(ECO5)/src/patched: $(ECO1)/src/patched $(call eco5_stamp,src_inputs,$(ECO1_SOURCES) $(ECO1_PATCH) $(ECO5_PATCHES))
	rm -rf $(ECO5)/src $(ECO5)/patch.log
	mkdir -p $(ECO5)/src
	cd $(ECO1)/src && cp --parents $(ECO1_SOURCES) $(CURDIR)/$(ECO5)/src
	for patch in $(ECO5_PATCHES); do \
		patch -p1 -F 0 -N -d $(ECO5)/src < $$patch >> $(ECO5)/patch.log 2>&1 || { cat $(ECO5)/patch.log; exit 1; }; \
	done
	touch $@

$(ECO5)/synth/synth.v: $(ECO5)/src/patched $(call eco5_stamp,synth,eco/config_1_5.tcl eco/config_1_4.tcl flow/config.tcl flow/synth.tcl flow/abc_delay.script)
	mkdir -p $(@D)
	FLOW_CONFIG=eco/config_1_5.tcl yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E " cells$$|Chip area|sequential" $(@D)/stat.rpt

eco5-tests: $(ECO5)/src/patched
	python3 $(ECO5)/src/tests/test_model.py
	mkdir -p $(ECO5)/vectors
	python3 $(ECO5)/src/tests/cases/gen_vectors.py --out $(ECO5)/vectors
	cmp $(ECO5)/vectors/vectors_stim.mem $(ECO5)/src/tests/cases/vectors_stim.mem
	cmp $(ECO5)/vectors/vectors_expect.mem $(ECO5)/src/tests/cases/vectors_expect.mem

# The bench's reset cut case on release 1.4's RTL, which must fail on its read data
RESETCUT_BAD := $(ECO5)/resetcut_bad
eco5-resetcut-bad: $(ECO5)/src/patched $(ECO4)/src/patched
	rm -rf $(RESETCUT_BAD)
	mkdir -p $(RESETCUT_BAD)
	scripts/resetcut_bad.sh $(ECO5)/src $(ECO4)/src/rtl/dbf_apb_if.v $(RESETCUT_BAD)

# The four-state simulation on release 1.5's RTL, whose read data registers have no reset
eco5-four-state: $(ECO5)/src/patched
	$(MAKE) four-state TEST_BUILD=$(ECO5)/tests \
		RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO5)/src/design.json'))['files']))")"

# What CI runs on release 1.5: the copy's model and vectors, its synthesis held to the constraints, the
# four-state simulation, the bench, coverage and mutants on the patched RTL, and the reset cut case on
# release 1.4's RTL
eco5-ci: eco5-tests eco5-synth eco5-four-state eco5-resetcut-bad
	signoff run signoff/kestrel_dbf_eco5.toml --early $(ECO5)/synth/synth.v -j 4
	signoff run signoff/kestrel_dbf_eco5.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco5_ci -j 4

# Layout: the fix on release 1.4's final database, by connections alone
ECO5_CONFIG := eco/config_1_5.tcl
ECO5_CHECKS := build/checks/eco5

.PHONY: eco5-final eco5-views eco5-signoff eco5-release eco5-density

eco5-final: $(ECO5)/final/final.gds
eco5-views: $(ECO5)/views/kestrel_dbf_pins.txt

# The fix's connections, then its nets routed with every other net held, as for release 1.4. A held net
# that the router cannot keep clear of is routed again too, for up to three rounds, and listed.
$(ECO5)/patch/routed.def: $(ECO4)/final/final.odb \
		$(call eco5_stamp,patch_layout,eco/release_1_5.tcl eco/hold_nets.py eco/route_patch.tcl $(ECO5_CONFIG) $(ECO4_CONFIG) eco/config_1_3.tcl eco/config_1_2.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	touch $(@D)/freed_nets.txt
	for round in 1 2 3; do \
		FLOW_CONFIG=$(ECO5_CONFIG) ECO5_OUT=$(@D) ECO5_FREE=$(@D)/freed_nets.txt $(OPENROAD) eco/release_1_5.tcl > $(@D)/eco.log 2>&1 \
			|| { tail -20 $(@D)/eco.log; exit 1; }; \
		grep "^eco5:" $(@D)/eco.log | grep -v RESET_B; \
		python3 eco/hold_nets.py split $(@D)/patched.def $(@D)/changed_nets.txt $(@D)/scratch.def --tech-lef $(TECH_LEF) || exit 1; \
		FLOW_CONFIG=$(ECO5_CONFIG) PATCH_OUT=$(@D) PATCH_SCRATCH_DEF=$(@D)/scratch.def PATCH_ROUTED_DEF=$(@D)/routed.def.new \
			$(OPENROAD) eco/route_patch.tcl > $(@D)/route_$$round.log 2>&1 || { tail -20 $(@D)/route_$$round.log; exit 1; }; \
		grep "^route-patch:" $(@D)/route_$$round.log; \
		python3 eco/hold_nets.py held $(@D)/drc.rpt $(@D)/changed_nets.txt >> $(@D)/freed_nets.txt || exit 1; \
		[ -s $(@D)/drc.rpt ] && grep -q "violation type" $(@D)/drc.rpt || { mv $@.new $@; break; }; \
		echo "eco5: round $$round ends with $$(grep -c 'violation type' $(@D)/drc.rpt) router violations"; \
	done
	test -f $@ || { echo "eco5: routing of the fix ends with violations after three rounds, see $(@D)/drc.rpt"; exit 1; }
	cat $(@D)/freed_nets.txt

# The routed nets put back into the patched DEF, without the old fill, and read into a database by
# release 1.4's final step, which release 1.5 uses unchanged. The spares in use are release 1.4's.
$(ECO5)/layout/layout.odb: $(ECO5)/patch/routed.def $(call eco5_stamp,layout,eco/release_1_4_final.tcl eco/hold_nets.py)
	mkdir -p $(@D)
	python3 eco/hold_nets.py splice $(ECO5)/patch/patched.def $(ECO5)/patch/changed_nets.txt $< $(@D)/spliced.def --no-fill
	FLOW_CONFIG=$(ECO5_CONFIG) ECO4_DEF=$(@D)/spliced.def ECO4_USED=$(ECO4)/patch/spares_used.txt FILL_SHAPES= \
		ECO4_FINAL=$(@D) $(OPENROAD) eco/release_1_4_final.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }
	grep "^eco4:" $(@D)/layout.log

$(ECO5)/layout/layout.gds: $(ECO5)/layout/layout.odb $(call eco5_stamp,layout_gds,flow/gds.py)
	klayout -b -r flow/gds.py -rd design=kestrel_dbf -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
		-rd def_file=$(ECO5)/layout/layout.def -rd gds_out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# Fill made again over the whole die by release 1.3's script, with release 1.4's guarded nets and the
# fix's nets under the wide guard. It must differ from release 1.4's only near the fix's wires, and
# the active fill not at all.
$(ECO5)/fill/fill.rpt: $(ECO5)/layout/layout.gds $(ECO4)/fill/fill.rpt $(call eco5_stamp,fill_inputs,eco/fill.py eco/fill_guard.py eco/fill_regions.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	(cat $(ECO4)/fill/guard_nets.txt; awk 'NR == FNR { guarded[$$1] = 1; next } !/^#/ && !($$1 in guarded) { print $$1, "wide" }' \
		$(ECO4)/fill/guard_nets.txt $(ECO5)/patch/changed_nets.txt) > $(@D)/guard_nets.txt
	GUARD_DB=$(ECO5)/layout/layout.odb GUARD_NETS=$(@D)/guard_nets.txt GUARD_SHAPES=$(@D)/guard_shapes.txt \
		$(OPENROAD_PYTHON) eco/fill_guard.py > $(@D)/fill_guard.log 2>&1 || { tail -10 $(@D)/fill_guard.log; exit 1; }
	grep "^fill-guard:" $(@D)/fill_guard.log
	pids=; for layer in $(FILL_LAYERS); do \
		klayout -b -r eco/fill.py -rd gds_in=$< -rd die="$$(cat $(ECO3)/fill/die.txt)" \
			-rd guard=$(@D)/guard_shapes.txt -rd layers=$$layer \
			-rd shapes_out=$(@D)/$$layer.txt -rd report_out=$(@D)/$$layer.rpt > $(@D)/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -5 $(@D)/*.log; exit 1; }
	cmp $(@D)/Activ.txt $(ECO4)/fill/Activ.txt
	python3 eco/fill_regions.py --old-def $(ECO4)/final/final.def --new-def $(ECO5)/layout/layout.def \
		--changed $(ECO5)/patch/changed_nets.txt --tech-lef $(TECH_LEF) --distance $(ECO4_FILL_REACH) \
		--old-fill $(METAL_FILL:%=$(ECO4)/fill/%.txt) --new-fill $(METAL_FILL:%=$(@D)/%.txt) > $(@D)/fill_regions.log \
		|| { cat $(@D)/fill_regions.log; exit 1; }
	cat $(@D)/fill_regions.log
	(echo "layer density_before density_after lowest_window shapes"; \
		for layer in $(FILL_LAYERS); do cat $(@D)/$$layer.rpt; done) > $@.new
	mv $@.new $@
	cat $@

$(ECO5)/final/final.odb: $(ECO5)/fill/fill.rpt $(call eco5_stamp,final,eco/release_1_4_final.tcl $(ECO5_CONFIG))
	mkdir -p $(@D)
	FLOW_CONFIG=$(ECO5_CONFIG) ECO4_DEF=$(ECO5)/layout/layout.def ECO4_USED=$(ECO4)/patch/spares_used.txt \
		FILL_SHAPES="$(METAL_FILL:%=$(ECO5)/fill/%.txt)" ECO4_FINAL=$(@D) $(OPENROAD) eco/release_1_4_final.tcl \
		> $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	grep "^eco4:" $(@D)/final.log

$(ECO5)/final/final.gds: $(ECO5)/final/final.odb
	klayout -b -r eco/fill.py -rd gds_in=$(ECO5)/layout/layout.gds -rd gds_out=$@ \
		-rd shapes_in="$(FILL_LAYERS:%=$(ECO5)/fill/%.txt)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# The views of each corner, each in a session of its own, the LEF pins' antenna values and the spare
# cell file
$(ECO5)/views/kestrel_dbf_pins.txt: $(ECO5)/final/final.odb $(call eco5_stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl flow/lef_antenna.py eco/spare_file.tcl constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D) $(ECO5)/lef_antenna
	for corner in slow fast typical; do \
		FLOW_CONFIG=$(ECO5_CONFIG) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done
	mv $(@D)/kestrel_dbf.lef $(ECO5)/lef_antenna/kestrel_dbf_abstract.lef
	LEF_DB=$< LEF_TECH=$(TECH_LEF) LEF_IN=$(ECO5)/lef_antenna/kestrel_dbf_abstract.lef \
		LEF_OUT=$(@D)/kestrel_dbf.lef $(OPENROAD_PYTHON) flow/lef_antenna.py > $(ECO5)/lef_antenna/lef_antenna.log 2>&1 \
		|| { grep "^lef-antenna" $(ECO5)/lef_antenna/lef_antenna.log; tail -5 $(ECO5)/lef_antenna/lef_antenna.log; exit 1; }
	grep "^lef-antenna" $(ECO5)/lef_antenna/lef_antenna.log
	FLOW_CONFIG=$(ECO5_CONFIG) $(OPENROAD) eco/spare_file.tcl > $(@D)/spare_file.log 2>&1 \
		|| (tail -20 $(@D)/spare_file.log; exit 1)

eco5-signoff: eco5-final eco5-synth
	signoff run signoff/kestrel_dbf_eco5.toml --out build/signoff/eco5 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.5 under the release bars
eco5-release: eco5-final eco5-synth
	signoff run signoff/kestrel_dbf_eco5.toml --release --out build/signoff/eco5_release -j $(SIGNOFF_CORES)

eco5-density: eco5-final eco5-src
	signoff run signoff/kestrel_dbf_eco5_density.toml --only drc --out build/signoff/eco5_density -j $(SIGNOFF_CORES)

.PHONY: eco5-antenna-strict
eco5-antenna-strict: eco5-final
	$(call antenna_strict,$(ECO5)/final/final.gds,$(ECO5_CHECKS)/antenna_strict,$(ECO5)/final/final.odb)

# Timing with the fill joined to VSS, and the Liberty views against it, as for release 1.4
ECO5_FILL_TIMING := $(ECO5_CHECKS)/fill_timing
.PHONY: eco5-fill-timing eco5-liberty-fill
eco5-fill-timing: eco5-final
	$(MAKE) spare-reach $(ECO5_CHECK_VARS) || true
	$(call fill_timing,$(FILL_LAYERS:%=$(ECO5)/fill/%.txt),$(ECO5_FILL_TIMING),$(ECO5)/fill/guard_nets.txt,$(ECO5)/final/final.odb,$(ECO5_CONFIG))

eco5-fill-timing: SPARE_CHECKS = $(ECO5_CHECKS)

eco5-liberty-fill:
	python3 scripts/liberty_check.py --db $(ECO5_FILL_TIMING)/bound.odb --views $(ECO5)/views \
		--out $(ECO5_CHECKS)/liberty_fill --spef-dir $(ECO5_FILL_TIMING)/bound

# The own scripts on release 1.5's database and views, in release 1.4's three phases. The stricter
# antenna deck's bad input stays release 1.3's GDS (antenna-strict-bad).
ECO5_CHECK_VARS := CHECK_BUILD=$(ECO5_CHECKS) CHECK_DB=$(ECO5)/final/final.odb CHECK_TREE_DB=$(ECO5)/final/final.odb \
	CHECK_SPEF_DIR=$(ECO5)/views LIBERTY_VIEWS=$(ECO5)/views VIEW_STA_DIR=$(ECO5)/views \
	VIEW_STA_REPORT=build/signoff/eco5/report.json CHECK_DESIGN_JSON=$(ECO5)/src/design.json CHECK_SPARES='spare_*' \
	SPARE_BUILD=$(ECO5) SPARE_CHECKS=$(ECO5_CHECKS)

ECO5_OWN_FIRST := own-scripts spare-reach eco5-antenna-strict

.PHONY: eco5-own-signoff eco5-own-scripts eco5-view-sta
eco5_own = status=0; $(MAKE) -k $(ECO5_OWN_FIRST) $1 $(ECO5_CHECK_VARS) || status=1; \
	$(MAKE) eco5-fill-timing $(ECO5_CHECK_VARS) || status=1; \
	$(MAKE) eco5-liberty-fill $(ECO5_CHECK_VARS) || status=1; exit $$status
eco5-own-signoff: eco5-views eco5-src
	$(call eco5_own,view-sta)
eco5-own-scripts: eco5-views eco5-src
	$(call eco5_own)
eco5-view-sta: eco5-views
	$(MAKE) view-sta $(ECO5_CHECK_VARS)

# A picture of the read data registers beside the APB registers, with the fix's wires in black over
# Metal2 to Metal4 and the fill made again around them
ECO5_PICTURE_WINDOW := 1030 915 1120 995
.PHONY: eco5-pictures
eco5-pictures: $(ECO5)/final/patch.png

$(ECO5)/final/patch.png: $(ECO5)/final/final.gds eco/fill_picture.py eco/fix_boxes.py
	python3 eco/fix_boxes.py $(ECO5)/final/final.def $(ECO5)/patch/changed_nets.txt $(@D)/fix_boxes.txt --tech-lef $(TECH_LEF)
	klayout -b -r eco/fill_picture.py -rd gds_in=$< -rd png_out=$@ -rd window="$(ECO5_PICTURE_WINDOW)" -rd layers=Metal4 \
		-rd highlight=$(@D)/fix_boxes.txt > $(@D)/patch_picture.log 2>&1 || { tail -10 $(@D)/patch_picture.log; exit 1; }
