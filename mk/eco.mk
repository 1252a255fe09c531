# Post-route repair on extracted parasitics, one corner after another: FF
# (where slew and hold bind), TT, then SS. Each corner extracts the database
# before it in a session of its own and repairs in the next, and the last
# writes eco.odb for the SLVT swaps and the finish stage.
# eco LEVEL, FOLDER, STAGE MACRO, INPUTS

# eco_pass FOLDER, STAGE MACRO, INPUTS, CORNER, DATABASE BEFORE, DATABASE AFTER
define eco_pass
$(1)/$(6).spef: $(1)/$(5).odb flow/common/eco.tcl $(3)
	$$(call $(2),$(6)_extract,flow/common/eco.tcl,CFR_ECO_STEP=extract CFR_ECO_FROM=$(5) CFR_ECO_TO=$(6) CFR_PROCESS=$(4))

# The router can stop on a pin without access point (DRT-1231). Such pins
# are taken from the log of the failed run, and the next run reroutes their
# nets too.
$(1)/$(6).odb: $(1)/$(6).spef $(1)/$(5).odb flow/common/eco.tcl $(3)
	@sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(1)/logs/$(6).log >> $(1)/$(6)_access.txt 2>/dev/null || true
	$$(call $(2),$(6),flow/common/eco.tcl,CFR_ECO_STEP=repair CFR_ECO_FROM=$(5) CFR_ECO_TO=$(6) CFR_PROCESS=$(4))
	@cat $(1)/$(6).rpt

endef

define eco
$(call eco_pass,$(2),$(3),$(4),FF,detail_route,eco_FF)
$(call eco_pass,$(2),$(3),$(4),TT,eco_FF,eco_TT)
$(call eco_pass,$(2),$(3),$(4),SS,eco_TT,eco)
endef
