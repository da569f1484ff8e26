# Tool commands of the back end

# Layout stages: laypnr runs each OpenROAD-Tcl stage script from the project's root, with the hook that
# applies its own settings after the database is read, and the thread count pinned so that runs repeat
BACKEND_HOOK := tools/backend_hook.tcl
BACKEND_LAYOUT = THREADS=$(THREADS) STAGE_HOOK=$(BACKEND_HOOK) laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
