# Register arrays as flops

# The front end infers the cancellers' and the detector's register arrays as
# memories. Left to synthesis, opt_mem drops each carry word's constant bit 0
# and memory_map numbers the remaining bits from 0, so that a flop holds the
# RTL bit above its name. Mapping the arrays to flops here, before any
# optimization, keeps the RTL bit numbers; the flop optimization then removes
# constant bits one at a time and leaves the other names alone.
memory_collect
memory_map
