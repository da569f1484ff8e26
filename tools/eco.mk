# Tool hook of the metal-only ECO: the layout tool's own per-net layer rule

# Release 1.1 reads it. The make file no longer includes it, and it runs at commit d2bd1c7.
ECO_HOOK := tools/eco_hook.tcl
