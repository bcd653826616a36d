# Stage of a speed grade

# Read the grade's own constraints wherever a stage reads a mode's constraints. The grade keeps one file for
# each base file that it changes, under the same name in its folder; the base grade's files stay as they are.
rename read_sdc read_base_sdc
proc read_sdc {args} {
  set file [lindex $args end]
  set grade_file $::env(FCP_CONSTRAINTS)/[file tail $file]
  if {[file dirname $file] eq "constraints" && [file exists $grade_file]} {
    puts "grade: $file read as $grade_file"
    set file $grade_file
  }
  read_base_sdc {*}[lrange $args 0 end-1] $file
}

source $::env(FCP_STAGE_SCRIPT)
