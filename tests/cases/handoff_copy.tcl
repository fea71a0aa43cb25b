# The case folder links every file of the hand-off set, and a case replaces one link with an edited copy.
# A link is deleted before its file is written, so that the set itself is never touched.
proc copy_handoff_set {source target} {
    if {[file normalize $target] eq [file normalize $source]} {
        error "the case folder $target is the hand-off set itself"
    }
    file delete -force $target
    file mkdir $target
    foreach path [glob -directory $source -types f *] {
        file link -symbolic $target/[file tail $path] [file normalize $path]
    }
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_case_file {target name text} {
    file delete $target/$name
    set channel [open $target/$name w]
    puts -nonewline $channel $text
    close $channel
}

# MANIFEST is written again with the set's commit line, so that the fault is found by its own check.
proc write_manifest {source target} {
    set commit [lindex [split [read_text $source/MANIFEST] \n] 0]
    set names [lsort [lsearch -all -inline -not -exact [lmap path [glob -directory $target -types f *] {file tail $path}] MANIFEST]]
    set sums [exec sha256sum -- {*}[lmap name $names {file join $target $name}]]
    set lines [list $commit]
    foreach line [split $sums \n] {
        regexp {^([0-9a-f]{64})\s+(.*)$} $line -> sum path
        lappend lines "$sum  [file tail $path]"
    }
    write_case_file $target MANIFEST "[join $lines \n]\n"
}

set source $::env(HANDOFF_DIR)
set target $::env(HANDOFF_CASE_DIR)
copy_handoff_set $source $target
