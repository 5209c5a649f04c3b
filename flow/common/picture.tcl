# Layout picture

# draw the placed level at a fixed scale
read_db $::env(FLOW_ODB)
puts "flow: drawing $::env(FLOW_PNG)"
save_image -resolution $::env(FLOW_PNG_RESOLUTION) $::env(FLOW_PNG)
