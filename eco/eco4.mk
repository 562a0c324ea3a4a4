# Release 1.4: per-lane saturation flags through the spares, on release 1.3's final database

ECO4 := build/kestrel_dbf_eco4
ECO4_PATCHES := eco/release_1_4.patch

eco4_stamp = $(shell mkdir -p $(ECO4)/$1 && (echo $2; cat $2) | sha256sum > $(ECO4)/$1/inputs.$$$$ \
	&& (cmp -s $(ECO4)/$1/inputs.$$$$ $(ECO4)/$1/inputs || mv $(ECO4)/$1/inputs.$$$$ $(ECO4)/$1/inputs); \
	rm -f $(ECO4)/$1/inputs.$$$$; echo $(ECO4)/$1/inputs)

.PHONY: eco4-src eco4-synth eco4-tests eco4-ci

eco4-src: $(ECO4)/src/patched
eco4-synth: $(ECO4)/synth/synth.v

# Release 1.1's patched copy, then this release's patch on it, with no fuzz
$(ECO4)/src/patched: $(ECO1)/src/patched $(call eco4_stamp,src_inputs,$(ECO1_SOURCES) $(ECO1_PATCH) $(ECO4_PATCHES))
	rm -rf $(ECO4)/src $(ECO4)/patch.log
	mkdir -p $(ECO4)/src
	cd $(ECO1)/src && cp --parents $(ECO1_SOURCES) $(CURDIR)/$(ECO4)/src
	for patch in $(ECO4_PATCHES); do \
		patch -p1 -F 0 -N -d $(ECO4)/src < $$patch >> $(ECO4)/patch.log 2>&1 || { cat $(ECO4)/patch.log; exit 1; }; \
	done
	touch $@

# The release's own synthesis script, with the copy's design.json and build folder
$(ECO4)/synth/synth.v: $(ECO4)/src/patched $(call eco4_stamp,synth,eco/config_1_4.tcl flow/config.tcl flow/synth.tcl flow/abc_delay.script)
	mkdir -p $(@D)
	FLOW_CONFIG=eco/config_1_4.tcl yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E " cells$$|Chip area|sequential" $(@D)/stat.rpt

# Model self-check and vector files of the copy
eco4-tests: $(ECO4)/src/patched
	python3 $(ECO4)/src/tests/test_model.py
	mkdir -p $(ECO4)/vectors
	python3 $(ECO4)/src/tests/cases/gen_vectors.py --out $(ECO4)/vectors
	cmp $(ECO4)/vectors/vectors_stim.mem $(ECO4)/src/tests/cases/vectors_stim.mem
	cmp $(ECO4)/vectors/vectors_expect.mem $(ECO4)/src/tests/cases/vectors_expect.mem

# What CI runs on release 1.4: the copy's model and vectors, its synthesis held to the constraints, and
# the bench, coverage and mutants on the patched RTL
eco4-ci: eco4-tests eco4-synth
	signoff run signoff/kestrel_dbf_eco4.toml --early $(ECO4)/synth/synth.v -j 4
	signoff run signoff/kestrel_dbf_eco4.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco4_ci -j 4

# The net finder on its own cases: the right net found and the near misses not, no match on the
# netlist without it, and a stop on a gate primitive
NET_MATCH_CASES := $(ECO4)/net_match_cases
.PHONY: net-match-cases
net-match-cases:
	mkdir -p $(NET_MATCH_CASES)
	python3 eco/net_match.py --netlist tests/cases/net_match_lane0.v --liberty $(CHECK_CELL_LIBERTY) \
		--def tests/cases/net_match_lane0.def --out $(NET_MATCH_CASES)/lane0.txt
	awk '/^target clip_real_0 /{t=1; next} /^target/{t=0} t && /^  [a-z_]+ +(true|inverted)/{print $$1}' \
		$(NET_MATCH_CASES)/lane0.txt > $(NET_MATCH_CASES)/lane0_found.txt
	echo clip_good | cmp - $(NET_MATCH_CASES)/lane0_found.txt
	python3 eco/net_match.py --netlist tests/cases/net_match_lane0_near.v --liberty $(CHECK_CELL_LIBERTY) \
		--def tests/cases/net_match_lane0.def --out $(NET_MATCH_CASES)/near.txt
	grep -A2 "^target clip_real_0 " $(NET_MATCH_CASES)/near.txt | grep -q "no matching net"
	! python3 eco/net_match.py --netlist tests/cases/net_match_unparsed.v --liberty $(CHECK_CELL_LIBERTY) \
		--def tests/cases/net_match_lane0.def --out $(NET_MATCH_CASES)/unparsed.txt > $(NET_MATCH_CASES)/unparsed.log 2>&1
	grep -q "gate primitive xor is not supported" $(NET_MATCH_CASES)/unparsed.log

# Layout: the fix on release 1.3's final database, by connections alone
ECO4_CONFIG := eco/config_1_4.tcl
ECO4_CHECKS := build/checks/eco4
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO4_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)

.PHONY: eco4-final eco4-views eco4-signoff eco4-density

eco4-final: $(ECO4)/final/final.gds
eco4-views: $(ECO4)/views/kestrel_dbf_pins.txt

# Nets of release 1.3's netlist that already compute the terms of the fix
$(ECO4)/match/net_match.txt: $(ECO3)/final/final.odb $(call eco4_stamp,match,eco/net_match.py)
	mkdir -p $(@D)
	python3 eco/net_match.py --netlist $(ECO3)/final/final.v --liberty $(ECO4_LIBERTY) \
		--def $(ECO3)/final/final.def --out $@ > $(@D)/net_match.log 2>&1 || { tail -5 $(@D)/net_match.log; exit 1; }

# The fix's connections, then its nets routed with every other net held. A held net that the router
# cannot keep clear of is routed again too, for up to three rounds, and listed.
$(ECO4)/patch/routed.def: $(ECO4)/match/net_match.txt $(ECO3)/views/kestrel_dbf_pins.txt \
		$(call eco4_stamp,patch_layout,eco/release_1_4.tcl eco/hold_nets.py eco/route_patch.tcl $(ECO4_CONFIG) eco/config_1_3.tcl eco/config_1_2.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	touch $(@D)/freed_nets.txt
	for round in 1 2 3; do \
		FLOW_CONFIG=$(ECO4_CONFIG) ECO4_OUT=$(@D) ECO4_MATCH=$< ECO4_SPARES=$(ECO3)/views/kestrel_dbf_spares.txt \
			ECO4_FREE=$(@D)/freed_nets.txt $(OPENROAD) eco/release_1_4.tcl > $(@D)/eco.log 2>&1 \
			|| { tail -20 $(@D)/eco.log; exit 1; }; \
		grep "^eco4:" $(@D)/eco.log; \
		python3 eco/hold_nets.py split $(@D)/patched.def $(@D)/changed_nets.txt $(@D)/scratch.def --tech-lef $(TECH_LEF) || exit 1; \
		FLOW_CONFIG=$(ECO4_CONFIG) PATCH_OUT=$(@D) PATCH_SCRATCH_DEF=$(@D)/scratch.def PATCH_ROUTED_DEF=$(@D)/routed.def.new \
			$(OPENROAD) eco/route_patch.tcl > $(@D)/route_$$round.log 2>&1 || { tail -20 $(@D)/route_$$round.log; exit 1; }; \
		grep "^route-patch:" $(@D)/route_$$round.log; \
		python3 eco/hold_nets.py held $(@D)/drc.rpt $(@D)/changed_nets.txt >> $(@D)/freed_nets.txt || exit 1; \
		[ -s $(@D)/drc.rpt ] && grep -q "violation type" $(@D)/drc.rpt || { mv $@.new $@; break; }; \
		echo "eco4: round $$round ends with $$(grep -c 'violation type' $(@D)/drc.rpt) router violations"; \
	done
	test -f $@ || { echo "eco4: routing of the fix ends with violations after three rounds, see $(@D)/drc.rpt"; exit 1; }
	cat $(@D)/freed_nets.txt

# The routed nets put back into the patched DEF, without the old fill, and read into a database. Each
# pair of a net's collinear wires that meet end to end is made one wire first (eco/hold_nets.py).
$(ECO4)/layout/layout.odb: $(ECO4)/patch/routed.def $(call eco4_stamp,layout,eco/release_1_4_final.tcl eco/hold_nets.py)
	mkdir -p $(@D)
	python3 eco/hold_nets.py splice $(ECO4)/patch/patched.def $(ECO4)/patch/changed_nets.txt $< $(@D)/spliced.def --no-fill
	FLOW_CONFIG=$(ECO4_CONFIG) ECO4_DEF=$(@D)/spliced.def ECO4_USED=$(ECO4)/patch/spares_used.txt FILL_SHAPES= \
		ECO4_FINAL=$(@D) $(OPENROAD) eco/release_1_4_final.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }
	grep "^eco4:" $(@D)/layout.log

$(ECO4)/layout/layout.gds: $(ECO4)/layout/layout.odb $(call eco4_stamp,layout_gds,flow/gds.py)
	klayout -b -r flow/gds.py -rd design=kestrel_dbf -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
		-rd def_file=$(ECO4)/layout/layout.def -rd gds_out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# Fill made again over the whole die by release 1.3's script, with release 1.3's guarded nets and the
# fix's nets under the wide guard, which keeps fill off their own layer and the layers beside it (the
# near guard on every layer would take about 6% of each layer, where Metal2 has 0.35 points to spare).
# It must differ from release 1.3's only near the fix's wires, and the active fill not at all.
$(ECO4)/fill/fill.rpt: $(ECO4)/layout/layout.gds $(ECO3)/fill/fill.rpt $(call eco4_stamp,fill_inputs,eco/fill.py eco/fill_guard.py eco/fill_regions.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	(cat $(ECO3)/fill/guard_nets.txt; awk 'NR == FNR { guarded[$$1] = 1; next } !/^#/ && !($$1 in guarded) { print $$1, "wide" }' \
		$(ECO3)/fill/guard_nets.txt $(ECO4)/patch/changed_nets.txt) > $(@D)/guard_nets.txt
	GUARD_DB=$(ECO4)/layout/layout.odb GUARD_NETS=$(@D)/guard_nets.txt GUARD_SHAPES=$(@D)/guard_shapes.txt \
		$(OPENROAD_PYTHON) eco/fill_guard.py > $(@D)/fill_guard.log 2>&1 || { tail -10 $(@D)/fill_guard.log; exit 1; }
	grep "^fill-guard:" $(@D)/fill_guard.log
	pids=; for layer in $(FILL_LAYERS); do \
		klayout -b -r eco/fill.py -rd gds_in=$< -rd die="$$(cat $(ECO3)/fill/die.txt)" \
			-rd guard=$(@D)/guard_shapes.txt -rd layers=$$layer \
			-rd shapes_out=$(@D)/$$layer.txt -rd report_out=$(@D)/$$layer.rpt > $(@D)/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -5 $(@D)/*.log; exit 1; }
	cmp $(@D)/Activ.txt $(ECO3)/fill/Activ.txt
	python3 eco/fill_regions.py --old-def $(ECO3)/final/final.def --new-def $(ECO4)/layout/layout.def \
		--changed $(ECO4)/patch/changed_nets.txt --tech-lef $(TECH_LEF) --distance $(ECO4_FILL_REACH) \
		--old-fill $(METAL_FILL:%=$(ECO3)/fill/%.txt) --new-fill $(METAL_FILL:%=$(@D)/%.txt) > $(@D)/fill_regions.log \
		|| { cat $(@D)/fill_regions.log; exit 1; }
	cat $(@D)/fill_regions.log
	(echo "layer density_before density_after lowest_window shapes"; \
		for layer in $(FILL_LAYERS); do cat $(@D)/$$layer.rpt; done) > $@.new
	mv $@.new $@
	cat $@

# Where the fill may change: the near guard (5 um) and the largest tile with its space (5 um) around a
# changed wire, and the same again for the smaller tiles that move into a freed place
ECO4_FILL_REACH := 15

$(ECO4)/final/final.odb: $(ECO4)/fill/fill.rpt $(call eco4_stamp,final,eco/release_1_4_final.tcl $(ECO4_CONFIG))
	mkdir -p $(@D)
	FLOW_CONFIG=$(ECO4_CONFIG) ECO4_DEF=$(ECO4)/layout/layout.def ECO4_USED=$(ECO4)/patch/spares_used.txt \
		FILL_SHAPES="$(METAL_FILL:%=$(ECO4)/fill/%.txt)" ECO4_FINAL=$(@D) $(OPENROAD) eco/release_1_4_final.tcl \
		> $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	grep "^eco4:" $(@D)/final.log

$(ECO4)/final/final.gds: $(ECO4)/final/final.odb
	klayout -b -r eco/fill.py -rd gds_in=$(ECO4)/layout/layout.gds -rd gds_out=$@ \
		-rd shapes_in="$(FILL_LAYERS:%=$(ECO4)/fill/%.txt)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# The views of each corner, each in a session of its own, the LEF pins' antenna values and the spare
# cell file, which marks the spares that the fix uses
$(ECO4)/views/kestrel_dbf_pins.txt: $(ECO4)/final/final.odb $(call eco4_stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl flow/lef_antenna.py eco/spare_file.tcl constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D) $(ECO4)/lef_antenna
	for corner in slow fast typical; do \
		FLOW_CONFIG=$(ECO4_CONFIG) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done
	mv $(@D)/kestrel_dbf.lef $(ECO4)/lef_antenna/kestrel_dbf_abstract.lef
	LEF_DB=$< LEF_TECH=$(TECH_LEF) LEF_IN=$(ECO4)/lef_antenna/kestrel_dbf_abstract.lef \
		LEF_OUT=$(@D)/kestrel_dbf.lef $(OPENROAD_PYTHON) flow/lef_antenna.py > $(ECO4)/lef_antenna/lef_antenna.log 2>&1 \
		|| { grep "^lef-antenna" $(ECO4)/lef_antenna/lef_antenna.log; tail -5 $(ECO4)/lef_antenna/lef_antenna.log; exit 1; }
	grep "^lef-antenna" $(ECO4)/lef_antenna/lef_antenna.log
	FLOW_CONFIG=$(ECO4_CONFIG) $(OPENROAD) eco/spare_file.tcl > $(@D)/spare_file.log 2>&1 \
		|| (tail -20 $(@D)/spare_file.log; exit 1)

eco4-signoff: eco4-final eco4-synth
	signoff run signoff/kestrel_dbf_eco4.toml --out build/signoff/eco4 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.4 under the release bars: nothing may be open, and the record check compares the
# figures with its rows in runs/signoff.csv.
.PHONY: eco4-release
eco4-release: eco4-final eco4-synth
	signoff run signoff/kestrel_dbf_eco4.toml --release --out build/signoff/eco4_release -j $(SIGNOFF_CORES)

eco4-density: eco4-final eco4-src
	signoff run signoff/kestrel_dbf_eco4_density.toml --only drc --out build/signoff/eco4_density -j $(SIGNOFF_CORES)

# The stricter copy of the kit's antenna deck, as the sign-off's closing notes give it, on the final
# GDS: a gate inside the macro over the ratio fails, and one on a port's net is the chip's and listed.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna_strict = mkdir -p $2 \
	&& sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $2/strict.drc \
	&& ! cmp -s $2/strict.drc $(ANTENNA_DECKS)/antenna.drc \
	&& klayout -b -r $2/strict.drc -rd input=$(CURDIR)/$1 -rd topcell=kestrel_dbf -rd report=$(CURDIR)/$2/antenna.lyrdb > $2/klayout.log 2>&1 \
	&& ANTENNA_REPORT=$2/antenna.lyrdb ANTENNA_DB=$3 $(OPENROAD_PYTHON) scripts/antenna_strict.py

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: eco4-final
	$(call antenna_strict,$(ECO4)/final/final.gds,$(ECO4_CHECKS)/antenna_strict,$(ECO4)/final/final.odb)

# Release 1.3's GDS, with the three nets over the ratio, must fail.
antenna-strict-bad: eco3-final
	! { $(call antenna_strict,$(ECO3)/final/final.gds,$(ECO4_CHECKS)/antenna_strict_bad,$(ECO3)/final/final.odb); }

# The same deck on the GDS of releases 1.0 to 1.3, which share the routes of the three SRAM input nets
# that release 1.4 routes again. Each run fails on those nets, and its miss stands in signoff/pending.
.PHONY: antenna-strict-1.0 antenna-strict-1.1 antenna-strict-1.2 antenna-strict-1.3
antenna-strict-1.0: final
	$(call antenna_strict,$(BUILD)/final/final.gds,build/checks/kestrel_dbf/antenna_strict,$(BUILD)/final/final.odb)
antenna-strict-1.1: eco1-final
	$(call antenna_strict,$(ECO1)/final/final.gds,$(ECO1_CHECKS)/antenna_strict,$(ECO1)/final/final.odb)
antenna-strict-1.2: eco2-final
	$(call antenna_strict,$(ECO2)/final/final.gds,$(ECO2_CHECKS)/antenna_strict,$(ECO2)/final/final.odb)
antenna-strict-1.3: eco3-final
	$(call antenna_strict,$(ECO3)/final/final.gds,$(ECO3_CHECKS)/antenna_strict,$(ECO3)/final/final.odb)

# Timing with the fill joined to VSS, as for release 1.3, and the Liberty views against it
ECO4_FILL_TIMING := $(ECO4_CHECKS)/fill_timing
.PHONY: eco4-fill-timing
eco4-fill-timing: eco4-final
	$(MAKE) spare-reach $(ECO4_CHECK_VARS) || true
	$(call fill_timing,$(FILL_LAYERS:%=$(ECO4)/fill/%.txt),$(ECO4_FILL_TIMING),$(ECO4)/fill/guard_nets.txt,$(ECO4)/final/final.odb,$(ECO4_CONFIG))

# The reach figure comes from release 1.4's own spare reach.
eco4-fill-timing: SPARE_CHECKS = $(ECO4_CHECKS)

# The Liberty views against the macro's timing with the fill joined to VSS too, since the views' own
# parasitics leave the fill out
.PHONY: eco4-liberty-fill
eco4-liberty-fill:
	python3 scripts/liberty_check.py --db $(ECO4_FILL_TIMING)/bound.odb --views $(ECO4)/views \
		--out $(ECO4_CHECKS)/liberty_fill --spef-dir $(ECO4_FILL_TIMING)/bound

# The own scripts on release 1.4's database and views. Each runs when another fails, so that the step
# reports them all. They run in three phases, since make signoff runs them under its job server, where
# make would otherwise start them side by side: the checks that read the views and the GDS alone, then
# the fill timing, which reads the spares' reach (and runs that check itself when called alone), then
# the Liberty views against the fill timing's parasitics. A miss of the reach fails the reach check
# alone. In run 19, before the phases, the Liberty check started before the fill timing had written its
# typical and fast parasitics, and failed on them.
ECO4_CHECK_VARS := CHECK_BUILD=$(ECO4_CHECKS) CHECK_DB=$(ECO4)/final/final.odb CHECK_TREE_DB=$(ECO4)/final/final.odb \
	CHECK_SPEF_DIR=$(ECO4)/views LIBERTY_VIEWS=$(ECO4)/views VIEW_STA_DIR=$(ECO4)/views \
	VIEW_STA_REPORT=build/signoff/eco4/report.json CHECK_DESIGN_JSON=$(ECO4)/src/design.json CHECK_SPARES='spare_*' \
	SPARE_BUILD=$(ECO4) SPARE_CHECKS=$(ECO4_CHECKS)

ECO4_OWN_FIRST := own-scripts spare-reach antenna-strict antenna-strict-bad

.PHONY: eco4-own-signoff eco4-own-scripts eco4-view-sta
eco4_own = status=0; $(MAKE) -k $(ECO4_OWN_FIRST) $1 $(ECO4_CHECK_VARS) || status=1; \
	$(MAKE) eco4-fill-timing $(ECO4_CHECK_VARS) || status=1; \
	$(MAKE) eco4-liberty-fill $(ECO4_CHECK_VARS) || status=1; exit $$status
eco4-own-signoff: eco4-views eco4-src
	$(call eco4_own,view-sta)
eco4-own-scripts: eco4-views eco4-src
	$(call eco4_own)
eco4-view-sta: eco4-views
	$(MAKE) view-sta $(ECO4_CHECK_VARS)

# A picture of the flag registers' row beside the APB registers, with the fix's wires in black over
# Metal2 to Metal4 and the fill made again around them
ECO4_PICTURE_WINDOW := 980 900 1140 1020
.PHONY: eco4-pictures
eco4-pictures: $(ECO4)/final/patch.png

$(ECO4)/final/patch.png: $(ECO4)/final/final.gds eco/fill_picture.py eco/fix_boxes.py
	python3 eco/fix_boxes.py $(ECO4)/final/final.def $(ECO4)/patch/changed_nets.txt $(@D)/fix_boxes.txt --tech-lef $(TECH_LEF)
	klayout -b -r eco/fill_picture.py -rd gds_in=$< -rd png_out=$@ -rd window="$(ECO4_PICTURE_WINDOW)" -rd layers=Metal4 \
		-rd highlight=$(@D)/fix_boxes.txt > $(@D)/patch_picture.log 2>&1 || { tail -10 $(@D)/patch_picture.log; exit 1; }
