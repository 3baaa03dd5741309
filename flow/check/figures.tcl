# =============================================================================
# figures.tcl : figure lines of session logs
# =============================================================================

# Returns {figure value ...} of a log that ended with its end line, or adds
# to the caller's problems and returns an empty dict.
proc figures_read {file end problems_var} {
    upvar $problems_var problems
    if {![file exists $file]} {
        lappend problems "$file is missing"
        return {}
    }
    set in [open $file]
    set text [read $in]
    close $in
    set figures [dict create]
    set ended 0
    foreach line [split $text \n] {
        if {$line eq $end} { set ended 1 }
        if {![string match figure* $line]} continue
        if {![regexp {^figure (\S+)\s+(-?[0-9.]+(?:e[-+]?\d+)?)$} $line -> name value]} {
            lappend problems "unparsed line in $file: $line"
            continue
        }
        dict set figures $name $value
    }
    if {!$ended} {
        lappend problems "$file has no line '$end', so its run did not finish"
        return {}
    }
    return $figures
}

# The value of one figure, or the word missing with a problem added
proc figures_get {figures name file problems_var} {
    upvar $problems_var problems
    if {![dict exists $figures $name]} {
        lappend problems "$file gives no figure $name"
        return missing
    }
    return [dict get $figures $name]
}
