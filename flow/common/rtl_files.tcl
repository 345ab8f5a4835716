#!/usr/bin/env tclsh
# RTL files of a level, the package first
# Modules named with -stop are hardened blocks, read from their Liberty, so
# their files stay out.

lassign $argv rtl_dir top
set extra_dirs {}
set stops {}
set rest [lrange $argv 2 end]
while {[llength $rest]} {
  set rest [lassign $rest word]
  if {$word eq "-stop"} {
    set rest [lassign $rest module]
    lappend stops $module
  } else {
    lappend extra_dirs $word
  }
}

set defines {}
set sources {}
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set text [regsub -all {//[^\n]*} $text ""]
  dict set sources $file $text
  foreach {- name} [regexp -all -inline {(?:^|\n)\s*module\s+(\w+)} $text] {
    dict set defines $name $file
  }
}
foreach dir $extra_dirs {
  foreach file [lsort [glob -nocomplain -directory $dir *.sv]] {
    set handle [open $file]
    set text [regsub -all {//[^\n]*} [read $handle] ""]
    close $handle
    dict set sources $file $text
    foreach {- name} [regexp -all -inline {(?:^|\n)\s*module\s+(\w+)} $text] {
      dict set defines $name $file
    }
  }
}

if {![dict exists $defines $top]} {
  puts stderr "rtl_files: no module $top under $rtl_dir"
  exit 1
}

# walk the instance tree
set wanted [list [dict get $defines $top]]
set queue $wanted
while {[llength $queue]} {
  set queue [lassign $queue file]
  foreach word [lsort -unique [regexp -all -inline {\w+} [dict get $sources $file]]] {
    if {[dict exists $defines $word] && $word ni $stops} {
      set found [dict get $defines $word]
      if {$found ni $wanted} {
        lappend wanted $found
        lappend queue $found
      }
    }
  }
}

set package [file join $rtl_dir smu_pkg.sv]
set files [list $package]
foreach file [lsort $wanted] {
  if {$file ne $package} { lappend files $file }
}
puts [join $files " "]
