# M2 CAPACITY
# At the platform's 25% derating, one gcell edge in the trellis logic stayed a track over M2's
# capacity, with M2 at 23% use over the die. A derating of 20% on M2 routes without overflow.
set_global_routing_layer_adjustment M2 0.20
