# Layout picture of one database, for the run records.
read_db $::env(RFC_ODB)
gui::show "source $::env(FLOW_SCRIPTS)/picture_view.tcl" false
