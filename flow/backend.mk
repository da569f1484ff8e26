# Back end: settings of the layout stages, the hand-off set and the sign-off

include tools/backend.mk

BACKEND_TCL := flow/scenes.tcl flow/design.tcl tools/backend.mk $(BACKEND_HOOK)
CORNERS := slow typ fast

# Hand-off set of a release, kept in the repository under handoff_N_N/, and the large views that it keeps
# as checksums
HANDOFF := xpic.lef $(foreach corner,$(CORNERS),xpic_$(corner).lib) $(foreach mode,$(MODES),xpic_$(mode).sdc) \
    xpic_chains.txt xpic_spares.txt

.PHONY: signoff

# Sign-off of releases 4.0 and 5.0, each after its views, own checks, netlist simulations and equivalence
# proof, one whole run at a time
signoff:
	$(MAKE) v4_0-signoff
	$(MAKE) v5_0-signoff
