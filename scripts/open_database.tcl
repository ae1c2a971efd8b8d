foreach name {ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  error "database $::env(ODB) cannot be read"
}
read_db $::env(ODB)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
