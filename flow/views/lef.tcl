file mkdir $::env(VIEWS_DIR)/lef
read_db $::env(FINAL_DIR)/rockjumper.odb
set lef $::env(VIEWS_DIR)/lef/rockjumper.lef
write_abstract_lef $lef.tmp

# every port on the bond pads, signals and supplies
set signals 0
set supplies {}
set layers {}
set pin ""
set stream [open $lef.tmp]
while {[gets $stream line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^    USE (\S+) ;} $line -> use]} {
    if {$use eq "SIGNAL"} {
      incr signals
    } else {
      lappend supplies $pin
    }
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend layers $layer
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $stream
set supplies [lsort $supplies]
set layers [lsort -unique $layers]
puts "pins: $signals signal, supplies $supplies, on $layers"
if {$signals != 56 || $supplies ne {IOVDD IOVSS VDD VSS} || $layers ne {TopMetal2}} {
  puts "LEF FAIL: 56 signal pins and the four supplies are expected on TopMetal2"
  exit 1
}
file rename -force $lef.tmp $lef
puts "LEF DONE"
