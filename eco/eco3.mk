# Release 1.3: fill on release 1.2's final layout, with release 1.1's sources and netlist

ECO3 := build/kestrel_dbf_eco3
ECO3_CONFIG := eco/config_1_3.tcl
ECO3_CHECKS := build/checks/eco3
METAL_FILL := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS := $(METAL_FILL) Activ

eco3_stamp = $(shell mkdir -p $(ECO3)/$1 && (echo $2; cat $2) | sha256sum > $(ECO3)/$1/inputs.$$$$ \
	&& (cmp -s $(ECO3)/$1/inputs.$$$$ $(ECO3)/$1/inputs || mv $(ECO3)/$1/inputs.$$$$ $(ECO3)/$1/inputs); \
	rm -f $(ECO3)/$1/inputs.$$$$; echo $(ECO3)/$1/inputs)

.PHONY: eco3-final eco3-views eco3-signoff eco3-own-signoff eco3-density eco3-pictures fill-timing fill-timing-bad \
	fill-nets fill-nets-bad

eco3-final: $(ECO3)/final/final.gds
eco3-views: $(ECO3)/views/kestrel_dbf_pins.txt

# The nets that the fill keeps clear of and their wires, then each layer's fill in a KLayout session of
# its own, side by side, from release 1.2's GDS
$(ECO3)/fill/fill.rpt: $(ECO2)/final/final.odb $(ECO2)/final/final.gds $(ECO2)/views/kestrel_dbf_pins.txt \
		$(call eco3_stamp,fill,eco/fill_guard.tcl eco/fill_guard_ports.py eco/fill_guard.py eco/fill.py $(ECO3_CONFIG) eco/config_1_2.tcl constraints/func.sdc)
	rm -f $(@D)/*.txt $(@D)/*.rpt $(@D)/*.log
	FLOW_CONFIG=$(ECO3_CONFIG) $(OPENROAD) eco/fill_guard.tcl > $(@D)/fill_guard.log 2>&1 \
		|| { tail -20 $(@D)/fill_guard.log; exit 1; }
	GUARD_DB=$(ECO2)/final/final.odb GUARD_NETS=$(@D)/guard_nets.txt GUARD_PORT_LENGTH=$(@D)/port_guard_length.txt \
		$(OPENROAD_PYTHON) eco/fill_guard_ports.py >> $(@D)/fill_guard.log 2>&1 || { tail -10 $(@D)/fill_guard.log; exit 1; }
	GUARD_DB=$(ECO2)/final/final.odb GUARD_NETS=$(@D)/guard_nets.txt GUARD_SHAPES=$(@D)/guard_shapes.txt \
		$(OPENROAD_PYTHON) eco/fill_guard.py >> $(@D)/fill_guard.log 2>&1 || { tail -10 $(@D)/fill_guard.log; exit 1; }
	grep "^fill-guard:" $(@D)/fill_guard.log
	pids=; for layer in $(FILL_LAYERS); do \
		klayout -b -r eco/fill.py -rd gds_in=$(ECO2)/final/final.gds -rd die="$$(cat $(@D)/die.txt)" \
			-rd guard=$(@D)/guard_shapes.txt -rd layers=$$layer \
			-rd shapes_out=$(@D)/$$layer.txt -rd report_out=$(@D)/$$layer.rpt > $(@D)/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -5 $(@D)/*.log; exit 1; }
	(echo "layer density_before density_after lowest_window shapes"; \
		for layer in $(FILL_LAYERS); do cat $(@D)/$$layer.rpt; done) > $@.new
	mv $@.new $@
	cat $@

# The metal fill as fill shapes of release 1.2's database
$(ECO3)/final/final.odb: $(ECO3)/fill/fill.rpt $(call eco3_stamp,final,eco/release_1_3.tcl $(ECO3_CONFIG))
	mkdir -p $(@D)
	FLOW_CONFIG=$(ECO3_CONFIG) FILL_SHAPES="$(METAL_FILL:%=$(ECO3)/fill/%.txt)" $(OPENROAD) eco/release_1_3.tcl \
		> $(@D)/release_1_3.log 2>&1 || { tail -20 $(@D)/release_1_3.log; exit 1; }
	grep "^eco3:" $(@D)/release_1_3.log

# Release 1.2's GDS with every layer's fill in its top cell
$(ECO3)/final/final.gds: $(ECO3)/final/final.odb
	klayout -b -r eco/fill.py -rd gds_in=$(ECO2)/final/final.gds -rd gds_out=$@ \
		-rd shapes_in="$(FILL_LAYERS:%=$(ECO3)/fill/%.txt)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# The views of each corner, each in a session of its own, then the LEF pins' antenna values. The database
# is release 1.2's, so every view but the GDS comes out as release 1.2's.
$(ECO3)/views/kestrel_dbf_pins.txt: $(ECO3)/final/final.odb $(call eco3_stamp,views,flow/views.tcl flow/view_sdc.tcl flow/scan_trace.tcl flow/lef_antenna.py eco/spare_file.tcl constraints/func.sdc constraints/shift.sdc)
	mkdir -p $(@D) $(ECO3)/lef_antenna
	for corner in slow fast typical; do \
		FLOW_CONFIG=$(ECO3_CONFIG) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
			|| (tail -20 $(@D)/views_$$corner.log; exit 1); \
	done
	mv $(@D)/kestrel_dbf.lef $(ECO3)/lef_antenna/kestrel_dbf_abstract.lef
	LEF_DB=$< LEF_TECH=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_IN=$(ECO3)/lef_antenna/kestrel_dbf_abstract.lef \
		LEF_OUT=$(@D)/kestrel_dbf.lef $(OPENROAD_PYTHON) flow/lef_antenna.py > $(ECO3)/lef_antenna/lef_antenna.log 2>&1 \
		|| { grep "^lef-antenna" $(ECO3)/lef_antenna/lef_antenna.log; tail -5 $(ECO3)/lef_antenna/lef_antenna.log; exit 1; }
	grep "^lef-antenna" $(ECO3)/lef_antenna/lef_antenna.log
	FLOW_CONFIG=$(ECO3_CONFIG) $(OPENROAD) eco/spare_file.tcl > $(@D)/spare_file.log 2>&1 \
		|| (tail -20 $(@D)/spare_file.log; exit 1)

# A picture of one region with its fill, in the east column at the central strip's height
FILL_PICTURE_WINDOW := 1450 600 1510 645
eco3-pictures: $(ECO3)/final/fill.png

$(ECO3)/final/fill.png: $(ECO3)/final/final.gds eco/fill_picture.py
	klayout -b -r eco/fill_picture.py -rd gds_in=$< -rd png_out=$@ -rd window="$(FILL_PICTURE_WINDOW)" > $(@D)/fill_picture.log 2>&1 \
		|| { tail -10 $(@D)/fill_picture.log; exit 1; }

# A picture of the long net from chain 0's last register to the buffer of scan_out[0] and
# m_axis_tdata[12] (in black), on Metal4 with the fill that the port guard keeps off it
PORT_PICTURE_NET := net15156
PORT_PICTURE_WINDOW := 1600 900 1652 939
eco3-pictures: $(ECO3)/final/port_guard.png

$(ECO3)/final/port_guard.png: $(ECO3)/final/final.gds eco/fill_picture.py eco/fix_boxes.py
	echo $(PORT_PICTURE_NET) > $(@D)/port_net.txt
	python3 eco/fix_boxes.py $(ECO3)/final/final.def $(@D)/port_net.txt $(@D)/port_boxes.txt \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	klayout -b -r eco/fill_picture.py -rd gds_in=$< -rd png_out=$@ -rd window="$(PORT_PICTURE_WINDOW)" -rd layers=Metal4 \
		-rd highlight=$(@D)/port_boxes.txt > $(@D)/port_picture.log 2>&1 || { tail -10 $(@D)/port_picture.log; exit 1; }

# Timing with the fill joined to VSS, which bounds the capacitance that floating fill adds, against the
# same database without it, both through the flow's extraction and timing, one session a corner; then
# the clock tree on the fill's parasitics and the spares' reach with the guard's wire capacitance.
# Arguments: fill files, output folder, guarded nets, and the database and settings when not release
# 1.3's.
fill_timing = rm -rf $2 && mkdir -p $2/none $2/bound \
	&& FLOW_CONFIG=$(or $5,$(ECO3_CONFIG)) FILL_DB=$(or $4,$(ECO3)/final/final.odb) FILL_SHAPES="$1" FILL_BOUND_DB=$2/bound.odb \
		$(OPENROAD) eco/fill_bound.tcl > $2/bound.log 2>&1 \
	&& grep "^fill-bound:" $2/bound.log \
	&& $(call extract_corners,$(or $4,$(ECO3)/final/final.odb),$2/none) \
	&& $(call extract_corners,$2/bound.odb,$2/bound) \
	&& { CLOCK_DB=$2/bound.odb CLOCK_SPEF_DIR=$2/bound $(CHECK_OPENROAD) scripts/clock_tree.tcl > $2/clock_tree.log 2>&1; true; } \
	&& python3 eco/fill_timing.py $2 $3 $(SPARE_CHECKS)/spare_reach.log

# Both read the spares' reach from spare-reach, which make may run beside other targets: hence the
# prerequisite.
FILL_TIMING := $(ECO3_CHECKS)/fill_timing
fill-timing fill-timing-bad: spare-reach

fill-timing:
	$(call fill_timing,$(FILL_LAYERS:%=$(ECO3)/fill/%.txt),$(FILL_TIMING),$(ECO3)/fill/guard_nets.txt)

# The same fill found with no net guarded must fail: it takes the spares' reach below the farthest
# register, which is why the guard exists.
fill-timing-bad:
	rm -rf $(FILL_TIMING)_unguarded
	mkdir -p $(FILL_TIMING)_unguarded/fill
	touch $(FILL_TIMING)_unguarded/guard_shapes.txt
	pids=; for layer in $(METAL_FILL); do \
		klayout -b -r eco/fill.py -rd gds_in=$(ECO2)/final/final.gds -rd die="$$(cat $(ECO3)/fill/die.txt)" \
			-rd guard=$(FILL_TIMING)_unguarded/guard_shapes.txt -rd layers=$$layer \
			-rd shapes_out=$(FILL_TIMING)_unguarded/fill/$$layer.txt -rd report_out=$(FILL_TIMING)_unguarded/fill/$$layer.rpt \
			> $(FILL_TIMING)_unguarded/fill/$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]
	! { $(call fill_timing,$(patsubst %,$(FILL_TIMING)_unguarded/fill/%.txt,$(METAL_FILL)),$(FILL_TIMING)_unguarded/timing,$(ECO3)/fill/guard_nets.txt); } \
		> $(FILL_TIMING)_unguarded/timing.log 2>&1
	grep "^fill-timing:" $(FILL_TIMING)_unguarded/timing.log | tail -4
	grep -q "^fill-timing: FAIL, .*spare reach" $(FILL_TIMING)_unguarded/timing.log

# The Liberty views against the macro's timing with the fill joined to VSS too, since the views' own
# parasitics leave the fill out. It reads fill-timing's database and parasitics.
.PHONY: eco3-liberty-fill
eco3-liberty-fill: fill-timing
	python3 scripts/liberty_check.py --db $(FILL_TIMING)/bound.odb --views $(ECO3)/views \
		--out $(ECO3_CHECKS)/liberty_fill --spef-dir $(FILL_TIMING)/bound

# The sign-off's frozen check counts the database's fill as one rerouted net. Release 1.3's DEF must hold
# release 1.2's nets and supply nets line for line, and a DEF with one net's route moved must fail.
fill_nets = mkdir -p $2 \
	&& sed -n '/^SPECIALNETS/,/^END NETS/p' $(ECO2)/final/final.def > $2/nets_start.def \
	&& sed -n '/^SPECIALNETS/,/^END NETS/p' $1 > $2/nets_final.def \
	&& test -s $2/nets_start.def \
	&& cmp $2/nets_start.def $2/nets_final.def \
	&& echo "fill-nets: $$(grep -c '^ *- ' $2/nets_final.def) nets and supply nets of $1 as in release 1.2"

fill-nets:
	$(call fill_nets,$(ECO3)/final/final.def,$(ECO3_CHECKS)/fill_nets)

fill-nets-bad:
	mkdir -p $(ECO3_CHECKS)/fill_nets_bad
	awk '/^NETS/ { nets = 1 } nets && !moved && /ROUTED Metal2 \( [0-9]+ / { sub(/ROUTED Metal2 \( [0-9]+ /, "ROUTED Metal2 ( 1 "); moved = 1 } \
		{ print }' $(ECO3)/final/final.def > $(ECO3_CHECKS)/fill_nets_bad/moved.def
	! cmp -s $(ECO3)/final/final.def $(ECO3_CHECKS)/fill_nets_bad/moved.def
	! { $(call fill_nets,$(ECO3_CHECKS)/fill_nets_bad/moved.def,$(ECO3_CHECKS)/fill_nets_bad); }

eco3-signoff: eco3-final eco1-synth
	signoff run signoff/kestrel_dbf_eco3.toml --out build/signoff/eco3 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.3 under the release bars: nothing may be open, and the record check compares the
# figures with its rows in runs/signoff.csv.
.PHONY: eco3-release
eco3-release: eco3-final eco1-synth
	signoff run signoff/kestrel_dbf_eco3.toml --release --out build/signoff/eco3_release -j $(SIGNOFF_CORES)

eco3-density: eco3-final eco1-src
	signoff run signoff/kestrel_dbf_eco3_density.toml --only drc --out build/signoff/eco3_density -j $(SIGNOFF_CORES)

# The own scripts on release 1.3's database and views, the spares' and the LEF antenna checks, and the
# timing with fill
ECO3_CHECK_VARS := CHECK_BUILD=$(ECO3_CHECKS) CHECK_DB=$(ECO3)/final/final.odb CHECK_TREE_DB=$(ECO3)/final/final.odb \
	CHECK_SPEF_DIR=$(ECO3)/views LIBERTY_VIEWS=$(ECO3)/views VIEW_STA_DIR=$(ECO3)/views \
	VIEW_STA_REPORT=build/signoff/eco3/report.json CHECK_DESIGN_JSON=$(ECO1)/src/design.json CHECK_SPARES='spare_*' \
	SPARE_BUILD=$(ECO3) SPARE_CHECKS=$(ECO3_CHECKS)
ECO3_OWN := own-scripts spare-reach spare-reach-bad scan-shift-spares-bad lef-antenna-bad lef-antenna-top \
	fill-timing fill-timing-bad fill-nets fill-nets-bad eco3-liberty-fill

# All of them, and for make signoff the two parts: the scripts that read the views alone, and view-sta,
# which reads the sign-off run's report too
.PHONY: eco3-own-scripts eco3-view-sta
eco3-own-signoff: eco3-views eco1-src
	$(MAKE) $(ECO3_OWN) view-sta $(ECO3_CHECK_VARS)
eco3-own-scripts: eco3-views eco1-src
	$(MAKE) $(ECO3_OWN) $(ECO3_CHECK_VARS)
eco3-view-sta: eco3-views
	$(MAKE) view-sta $(ECO3_CHECK_VARS)
