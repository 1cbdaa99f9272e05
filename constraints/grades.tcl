# Veery-VRD speed grades
#
# Clock periods in ps of each speed grade: core_clk, ctrl_clk (core_clk divided by two outside the
# block, rising edges aligned) and tck. The functional, capture and BIST modes take their periods
# from here; scan shift runs every clock at 10 ns in either grade. scripts/grade_design.py reads
# the same lines for each grade's design description.
#
# The grade comes from the variable VRD_GRADE: sign-off sets it in each mode of a configuration,
# and the Makefile exports it to synthesis, layout and hand-off. There is no default, so that a
# session that forgets it stops.

set ::vrd_grades {
  900mhz {core 1111 ctrl 2222 tck 20000}
  1ghz {core 1000 ctrl 2000 tck 20000}
}

proc vrd_grade_periods {} {
  set vrd_grades $::vrd_grades
  if {[info exists ::VRD_GRADE]} {
    set grade $::VRD_GRADE
  } elseif {[info exists ::env(VRD_GRADE)]} {
    set grade $::env(VRD_GRADE)
  } else {
    error "constraints: VRD_GRADE is not set; the grades are [dict keys $vrd_grades]"
  }
  if {![dict exists $vrd_grades $grade]} {
    error "constraints: VRD_GRADE is '$grade', not one of [dict keys $vrd_grades]"
  }
  set periods [dict get $vrd_grades $grade]
  uplevel 1 [list set core_period [dict get $periods core]]
  uplevel 1 [list set ctrl_period [dict get $periods ctrl]]
  uplevel 1 [list set tck_period [dict get $periods tck]]
  uplevel 1 [list set speed_grade $grade]
}
