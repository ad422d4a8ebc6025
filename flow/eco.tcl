# Verona-LLRF engineering changes on the routed database
read_db $::env(ECO_INPUT)
puts "eco: [llength [[ord::get_db_block] getInsts]] instances read from $::env(ECO_INPUT)"

# Changes
# None are open; the routed database passes through unchanged.

write_db $::env(ECO_OUTPUT)
puts "eco: written to $::env(ECO_OUTPUT)"
