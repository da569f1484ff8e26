# laypnr settings of the back end

# Leave out laypnr's cures of nets that switching neighbours could throw. No limit of the project asks for
# them, and on a large layout they can add thousands of buffers and overflow the routes.
set_signoff_parts -noise_cures 0
