# Order of events within one cycle. Units that read a signal "in cycle c" run before the units whose
# registers change at the edge that ends cycle c, so a read never sees a value from its own cycle's edge.
CONTROL = -2
CONFIG = 0
PORT = 1
BUS = 2
BURST = 3
OUTPUT = 4
CLEAR = 4
CORE_RESET = 4.5
EDGE = 5
ENGINE = 6
STICKY = 6
READ = 9
