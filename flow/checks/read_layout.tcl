# Database or DEF of one level for an own check

# The LEFs that a DEF needs come from load_lefs, run at the global level.
# A missing or unreadable file ends the check with a FAIL line.
proc read_layout {level database load_lefs} {
    if {![file exists $database]} {
        puts "FAIL  $level: no database $database"
        exit 1
    }
    if {[file extension $database] eq ".def"} {
        uplevel #0 $load_lefs
        set reader read_def
    } else {
        set reader read_db
    }
    if {[catch {$reader $database} error]} {
        puts "FAIL  $level: cannot read $database: $error"
        exit 1
    }
    return [ord::get_db_block]
}
