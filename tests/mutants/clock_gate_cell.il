# the clock gate cell for bounded checks: its enable is taken in every step while the clock is
# low and held while it is high, as by the cell's latch, by a flip-flop of the checker's own
# step instead of a latch, which would close a loop through the gated clock
module \ICGx1_ASAP7_75t_R
  wire input 1 \CLK
  wire input 2 \ENA
  wire input 3 \SE
  wire output 4 \GCLK
  wire \enable
  wire \enable_next
  wire \enable_taken
  cell $or $enable_or
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \ENA
    connect \B \SE
    connect \Y \enable
  end
  cell $mux $enable_hold
    parameter \WIDTH 1
    connect \A \enable
    connect \B \enable_taken
    connect \S \CLK
    connect \Y \enable_next
  end
  cell $ff $enable_step
    parameter \WIDTH 1
    connect \D \enable_next
    connect \Q \enable_taken
  end
  cell $and $gate
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \CLK
    connect \B \enable_taken
    connect \Y \GCLK
  end
end
