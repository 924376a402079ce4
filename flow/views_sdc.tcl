foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# MODE
# The port budgets count from the mean clock arrival of the built tree, so the
# mode's constraints are read as sign-off reads them, with the tree in place
# and the test pins held by the mode.
set ::clock_tree_built 1
unset -nocomplain ::env(FREE_TEST_PINS)
source constraints/$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
