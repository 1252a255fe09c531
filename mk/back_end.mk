# Back end of a level: scan chains, clock tree, routing, fill, GDS,
# parasitics and routed timing. Stages that repair hold run one session a
# corner, SS then FF.
# back_end LEVEL, FOLDER, STAGE MACRO, INPUTS, CLOCK TREE INPUTS, OTHER GDS

# A file that a stage writes beside its database
written_with = @test -e $@ || { echo "$@ is missing: remove $< to rerun its stage"; exit 1; }; touch $@

KIT_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

define back_end
$(2)/scan_stitch.odb: $(2)/detail_place.odb flow/common/scan_stitch.tcl $(4)
	$$(call $(3),scan_stitch,flow/common/scan_stitch.tcl)
	@cat $(2)/scan_chains.txt

$(2)/cts.odb: $(2)/scan_stitch.odb flow/common/cts.tcl flow/common/macro_clocks.tcl flow/common/clock_report.tcl $(5) $(4)
	$$(call $(3),cts,flow/common/cts.tcl)
	@cat $(2)/cts_clock.rpt

$(2)/hold.odb: $(2)/cts.odb flow/common/hold.tcl flow/common/clock_report.tcl $(4)
	$$(call $(3),hold,flow/common/hold.tcl)
	@cat $(2)/hold_clock.rpt

$(2)/global_route.odb: $(2)/hold.odb flow/common/global_route.tcl $(4)
	$$(call $(3),global_route,flow/common/global_route.tcl)

$(2)/global_route_hold.odb: $(2)/global_route.odb flow/common/global_route_hold.tcl $(4)
	$$(call $(3),global_route_hold,flow/common/global_route_hold.tcl)
	@cat $(2)/global_route_timing.rpt

$(2)/detail_route.odb: $(2)/global_route_hold.odb flow/common/detail_route.tcl $(4)
	$$(call $(3),detail_route,flow/common/detail_route.tcl)

$(call back_end_finish,$(1),$(2),$(3),$(4),$(6))
endef

# From the routed database on: slew repair, Vt swaps, fill, GDS, parasitics
# and timing
# back_end_finish LEVEL, FOLDER, STAGE MACRO, INPUTS, OTHER GDS
define back_end_finish
$(2)/slew_repair.odb: $(2)/detail_route.odb flow/common/slew_repair.tcl flow/common/route_again.tcl $(4)
	$$(call $(3),slew_repair,flow/common/slew_repair.tcl)
	@cat $(2)/slew_repair.rpt

$(2)/vt_swaps.tcl: $(2)/slew_repair.odb flow/common/vt_swap.tcl $(4)
	$$(call $(3),vt_swap,flow/common/vt_swap.tcl)
	@cat $(2)/vt_swaps.rpt

$(2)/final.odb: $(2)/vt_swaps.tcl flow/common/finish.tcl flow/common/hold_classes.tcl $(4)
	$$(call $(3),finish,flow/common/finish.tcl)
	@cat $(2)/final.rpt $(2)/hold_buffers.rpt

$(2)/final.def $(2)/final.v: $(2)/final.odb
	$$(written_with)

# KLayout streams the DEF with the cells' own GDS, which stay instances. Its
# technology file names the LEFs relative to the DEF's folder, or the GDS
# would lose its vias.
$(2)/final.gds: $(2)/final.def $(5)
	@if $$(current); then touch $$@ && sha1sum $$^ > $$@.inputs; else \
	  python3 $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	    --lef-files $$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $$(KIT_LEFS) --reference-dir $(2) && \
	  GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s, %M kB peak" -a -o $(2)/logs/usage.txt \
	    klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$$(KIT_GDS) $(5)" \
	    -rd seal_file= -rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(2)/logs/gds.log 2>&1 && \
	  sha1sum $$^ > $$@.inputs \
	  || { rm -f $$@; tail -n 20 $(2)/logs/gds.log; exit 1; }; \
	fi

$(2)/final.spef: $(2)/final.odb flow/common/extract.tcl $(4)
	$$(call $(3),extract,flow/common/extract.tcl)

# Routed timing, one session for each mode and corner
$(2)/timing_%.rpt: $(2)/final.spef flow/common/final_timing.tcl flow/common/clock_report.tcl \
                   constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(4)
	$$(call $(3),timing_$$*,flow/common/final_timing.tcl,CFR_MODE=$$(word 1,$$(subst _, ,$$*)) CFR_PROCESS=$$(word 2,$$(subst _, ,$$*)))

$(2)/final_timing.rpt: $(foreach mode,func shift,$(foreach corner,SS FF,$(2)/timing_$(mode)_$(corner).rpt))
	{ head -n 1 $$<; for report in $$^; do tail -n 1 $$$$report; done; } > $$@
	@cat $$@
endef
