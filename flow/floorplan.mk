# Floorplan numbers of the three levels, in microns

# Lane bank, one outline for all four copies
export BANK_WIDTH = 78.57
export BANK_HEIGHT = 78.57
export BANK_MARGIN = 1.08

# Queue, as narrow as the outer macro sets allow, with a band above the core for routing
export QUEUE_INSET = 27.876
export QUEUE_HEIGHT = 24.3
export QUEUE_MARGIN = 1.08
export QUEUE_NORTH_MARGIN = 3.24
export MACRO_PITCH = 8.28

# Top strip
export TOP_EDGE = 1.08
export MATE_GAP = 2.16
export CENTER_WIDTH = 29.16
export MIDDLE_CHANNEL = 9.99
export NORTH_STRIP = 8.1

calc = $(if $(1),$(shell awk 'BEGIN { printf "%.3f", $(1) }'))
QUEUE_WIDTH = $(call calc,4 * $(BANK_WIDTH) + 2 * $(MATE_GAP) + $(CENTER_WIDTH) - 2 * $(QUEUE_INSET))
TOP_WIDTH = $(call calc,4 * $(BANK_WIDTH) + 2 * $(MATE_GAP) + $(CENTER_WIDTH) + 2 * $(TOP_EDGE))
TOP_HEIGHT = $(call calc,2 * $(TOP_EDGE) + $(QUEUE_HEIGHT) + $(MIDDLE_CHANNEL) + $(BANK_HEIGHT) + $(NORTH_STRIP))
