# Setup repair that resizes only the cells of failing paths, an option of laypnr's own,
# for a level whose settings set repair_few_cells
lappend setup_options -few_cells
