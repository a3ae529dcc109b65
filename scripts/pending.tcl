# A miss of one of these reports may stand in signoff/pending under its own key,
# with the measured figure first in its reason. The report then prints it as open,
# and still fails when the figure in the row is not the one it measured.
proc pending_figure {key} {
    set path [file join [file dirname [info script]] .. signoff pending]
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[regexp "^[string map {. \\.} $key]\\s+(\[0-9.\]+)\\M" $line -> figure]} {
            return $figure
        }
    }
    return ""
}
