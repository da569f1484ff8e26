# Tool hook of the metal-only ECO: the layout tool's own per-net layer rule
ECO_HOOK := tools/eco_hook.tcl
