# every port on the west edge beside the spine, next to the port registers
set die_height [um [[$block getDieArea] yMax]]
set pin_reach 4.0
place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -exclude left:0-[expr {$spine_y0 + $pin_reach}] \
  -exclude left:[expr {$spine_y1 - $pin_reach}]-$die_height
