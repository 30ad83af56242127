# Port registers against the mean clock arrival, read as sign-off reads them

# Sign-off holds every register on a port path to 5% of the period around
# the mean clock arrival at each corner. It takes each register's latency at
# its active edge (the falling edge for the low-enable DLL latches), midway
# between early and late, and the mean over every register but the macros:
# ::clock_arrival::measure in /opt/signoff/sdc.tcl, which the constraints
# source for their port budgets. These procedures read the same figures in the session that loaded
# them, at every corner that it has loaded.

# The database's written constraints hold no Tcl, so the measure is loaded
# here where no constraint file has loaded it.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# {register {corner ps}} of every register that the measure counts, and
# {corner ps} of the mean
proc port_window_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 990 "port window: no propagated arrival of $clock"
  }
  set registers {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict for {corner seconds} $corners {
      dict set registers [$inst getName] $corner [expr {1e12 * $seconds}]
    }
  }
  set mean_ps [dict map {corner seconds} $means { expr {1e12 * $seconds} }]
  return [list $registers $mean_ps]
}

# Each named register's largest distance from the mean over the loaded
# corners, signed (later than the mean is positive): {register ps}
proc port_window_offsets {registers mean_ps names} {
  set offsets {}
  foreach name $names {
    if {![dict exists $registers $name]} {
      continue
    }
    set worst ""
    dict for {corner time} [dict get $registers $name] {
      set offset [expr {$time - [dict get $mean_ps $corner]}]
      if {$worst eq "" || abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets $name $worst
  }
  return $offsets
}

# Prints, at each corner, the mean, the latest and the earliest of the named
# registers and how many lie outside the window; returns that count over
# all corners.
proc port_window_report {label clock names window} {
  lassign [port_window_latencies $clock] registers mean_ps
  set outside_all 0
  dict for {corner mean} $mean_ps {
    set latest ""
    set earliest ""
    set outside 0
    set counted 0
    foreach name $names {
      if {![dict exists $registers $name $corner]} {
        continue
      }
      incr counted
      set offset [expr {[dict get $registers $name $corner] - $mean}]
      if {abs($offset) > $window} {
        incr outside
      }
      if {$latest eq "" || $offset > [lindex $latest 1]} {
        set latest [list $name $offset]
      }
      if {$earliest eq "" || $offset < [lindex $earliest 1]} {
        set earliest [list $name $offset]
      }
    }
    if {$counted == 0} {
      utl::error FLW 991 "port window: none of [llength $names] port registers has an arrival at $corner"
    }
    puts [format "Port window, %s, %s: mean %.1f ps over %d registers; %d port registers, %d outside %.2f ps;\
      latest %s %+.1f ps, earliest %s %+.1f ps" $label $corner $mean [dict size $registers] $counted \
      $outside $window {*}$latest {*}$earliest]
    incr outside_all $outside
  }
  return $outside_all
}
