# Supply connections after placement

# Connect the supply pins of the buffers and resized cells that placement added
global_connect
puts "connect_supplies.tcl: supply pins connected after detailed placement"
