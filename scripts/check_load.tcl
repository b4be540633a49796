# Verdict and design loading shared by the database checks; each check sets check_name first

proc finish {passed text} {
  global check_name
  puts [expr {$passed ? "PASS $text" : "FAIL $text"}]
  puts [expr {$passed ? "$check_name: PASS" : "$check_name: FAIL"}]
  exit [expr {$passed ? 0 : 1}]
}

# design, from CHECK_DB: an .odb, or a DEF with the LEFs in CHECK_LEFS
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  finish 0 "no database: CHECK_DB is unset or missing"
}
set read_error [catch {
  if {[file extension $::env(CHECK_DB)] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DB)
  } else {
    read_db $::env(CHECK_DB)
  }
} message]
if {$read_error} {
  finish 0 "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "no block in $::env(CHECK_DB)"
}
