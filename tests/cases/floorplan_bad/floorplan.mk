export BANK_WIDTH = 80.46
export MATE_GAP = 2.16
export CENTER_WIDTH = 29.16
export TOP_EDGE = 1.08
export QUEUE_INSET = 20.52
