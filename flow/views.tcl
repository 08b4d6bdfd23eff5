# Reader of the timing view table, flow/views.txt
#
# timing_views ROLE ?SET? returns the cells', pads' and SRAM's Liberty of a corner role (slow, typical or fast) in
# that order, with $PDK_ROOT and $FLOW_HOME replaced; timing_corner ROLE returns the corner's name. A row that does
# not parse, a role or set without its three files, or a file that cannot be read stops the caller.

set ::views_table [file join [file dirname [file normalize [info script]]] views.txt]

proc read_view_table {} {
    set rows {}
    set channel [open $::views_table]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4} {
            close $channel
            error "views: cannot parse '$line' in $::views_table"
        }
        lappend rows $line
    }
    close $channel
    return $rows
}

proc expand_view_path {path} {
    foreach name {PDK_ROOT FLOW_HOME} {
        if {[string first "\$$name" $path] >= 0} {
            if {![info exists ::env($name)]} {
                error "views: $name is not set, for $path"
            }
            set path [string map [list "\$$name" $::env($name)] $path]
        }
    }
    return $path
}

proc timing_views {role {set kit}} {
    set files {}
    foreach row [read_view_table] {
        lassign $row row_set row_role corner path
        if {$row_set eq $set && $row_role eq $role} {
            set file [expand_view_path $path]
            if {![file readable $file]} {
                error "views: cannot read $file"
            }
            lappend files $file
        }
    }
    if {[llength $files] != 3} {
        error "views: set $set role $role has [llength $files] files in $::views_table, not cells, pads and SRAM"
    }
    return $files
}

proc timing_corner {role {set kit}} {
    foreach row [read_view_table] {
        lassign $row row_set row_role corner
        if {$row_set eq $set && $row_role eq $role} {
            return $corner
        }
    }
    error "views: no corner for set $set role $role in $::views_table"
}
