# Run-time copy of a fakeram LEF for turned placement
#
# A turned macro's M4 pins can only be reached by a via to M5 on the pin. Pin 0 stands 24 nm from
# the end of the first supply stripe and inside the M4 obstruction, so that via has no legal place
# and the router stops (DRT-0073). The copy pulls the M4 supply stripes back to 0.096 um and the M4
# obstruction to 0.100 um from the pin edge. Nothing else changes.

/^  PIN VDD|^  PIN VSS/ { supply = 1 }
/^  END VDD|^  END VSS/ { supply = 0 }
supply && $1 == "RECT" && $2 == "0.048" { sub(/RECT 0.048 /, "RECT 0.096 ") }

/^  OBS/ { obstruction = 1 }
obstruction && $1 == "LAYER" { layer = $2 }
obstruction && layer == "M4" && $1 == "RECT" && $2 == "0" { sub(/RECT 0 /, "RECT 0.100 ") }

{ print }
