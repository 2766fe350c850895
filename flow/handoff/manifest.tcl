set out $::env(HANDOFF_DIR)
set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain --untracked-files=no]
if {$changed eq ""} {
  set tree clean
} else {
  set tree "dirty ([llength [split $changed "\n"]] tracked files changed)"
}

# GENERATORS
proc generator {name} {
  switch -glob -- $name {
    *.gds {return "flow/handoff.mk (copy)"}
    *.v - *.spef - *.lef {return flow/handoff/views.tcl}
    *.lib {return flow/handoff/liberty.tcl}
    *.sdc {return flow/handoff/sdc.tcl}
  }
  error "manifest: no generator known for $name"
}

set lines {}
foreach level $::env(HANDOFF_LEVELS) {
  set database $::env(HANDOFF_${level}_RESULTS)/6_final.odb
  set names [list $level.gds $level.lef $level.v ${level}_pg.v $level.spef]
  foreach corner {slow typical fast} {
    lappend names ${level}_$corner.lib
  }
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      lappend names ${level}_${mode}_$corner.sdc
    }
  }
  foreach name $names {
    set path $out/$name
    if {![file exists $path]} {
      error "manifest: $path is missing"
    }
    set source $database
    if {[string match *.gds $name]} {
      set source [file rootname $database].gds
    }
    set sum [lindex [exec sha256sum $path] 0]
    lappend lines [format "%-26s %12d  %s  %-28s  %s" $name [file size $path] $sum [generator $name] $source]
  }
}

set file [open $out/manifest.txt w]
puts $file "run     $::env(HANDOFF_RUN)"
puts $file "commit  $commit"
puts $file "tree    $tree"
puts $file "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]"
puts $file "levels  $::env(HANDOFF_LEVELS)"
puts $file ""
puts $file [format "%-26s %12s  %-64s  %-28s  %s" file bytes sha256 generator source]
puts $file [join $lines "\n"]
close $file
puts "handoff: [llength $lines] files in $out/manifest.txt (run $::env(HANDOFF_RUN), $commit, $tree)"
