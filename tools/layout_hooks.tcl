# Options of laypnr's own that the layout scripts ask for by purpose. The
# scripts source this file through LAYOUT_HOOKS (tools/tools.mk).

# Setup repair that changes only the cells of failing paths. Without it,
# laypnr's repair before detailed routing sizes every cell for slack and area
# (RSZ-9969); on the speed grade's global routes that resized 20,114 cells for
# one endpoint 8.9 ps short (run f002).
set repair_failing_only_options {-few_cells}
