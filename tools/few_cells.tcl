# Setup repair that resizes only the cells of failing paths, an option of laypnr's own:
# sourced by the global-route stage of every level, and by the repair stage of a level
# whose settings set repair_few_cells
lappend setup_options -few_cells
