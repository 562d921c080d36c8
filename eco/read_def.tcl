# The DEF with the kit's and the macros' LEFs, saved as a database for the
# flow's scripts that read one
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_FILE)
write_db $::env(ECO_ODB_FILE)
