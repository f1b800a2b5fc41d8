# every port on the spine-side edge, which is north as the tile is drawn
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*
