set functional [expr {$constraint_mode ne "scan"}]

# CORE CLOCK
# Scan shifts at 20 MHz; the functional and BIST modes run at 133.3 MHz.
create_clock -name core_clk -period [expr {$functional ? 7.5 : 50.0}] [get_ports core_clk]

# RECEIVE CLOCKS
if {$functional} {
    create_clock -name link_rx_clk -period 15.0 [get_ports link_rx_clk]
    create_clock -name host_rx_clk -period 15.0 [get_ports host_rx_clk]
}

# TRANSMIT CLOCKS
# The port registers run on core_clk / 2 from a divider behind a test clock mux. The divided clock is
# defined on the mux output, the first cell after the divider's register, and each forwarded clock on its
# output port, so that the port budgets count from the clock's edge at the pin. In scan both forwarded
# clocks are held low and the port registers take core_clk through the mux.
if {$functional} {
    foreach interface {link host} {
        # Divided clock of the interface's port registers, created on the clock mux's output pin.
        create_generated_clock -name ${interface}_tx_clk -source [get_ports core_clk] -divide_by 2 \
            [get_pins -of_objects [get_cells *u_${interface}_tx_clock_mux.u_mux] -filter "direction == output"]
        # Forwarded clock on the output port, against which the receiving die samples the data.
        create_generated_clock -name ${interface}_tx_clk_out -source [get_ports core_clk] -divide_by 2 \
            [get_ports ${interface}_tx_clk]
    }
}

# MODE PINS
# The mode pins are static within a mode, so each mode is timed with its pins held at its own values.
set held [dict get {
    func {test_mode 0 scan_en 0 bist_mode 0}
    scan {test_mode 1 scan_en 1 bist_mode 0}
    bist {test_mode 0 scan_en 0 bist_mode 1}
} $constraint_mode]
dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
# Every input is given the input pad's table limit of 3.5 ns, about what a 16 mA driver gives into 10 pF
# at the slow corner. The pad measures slew from 10 to 90%, the cells (and so the SDC) from 20 to 80%,
# so 3.5 ns at the pad is 2.62 ns here.
set_input_transition 2.62 [all_inputs]
set_load 10.0 [all_outputs]

# LINK AND HOST INTERFACES
# Pad ports are timed against the clock's edge at its own pin, so the delays name the clock alone.
if {$functional} {
    foreach {interface budget} {link 6.0 host 7.5} {
        set receive [get_ports [list ${interface}_rx_data* ${interface}_rx_frame]]
        set_input_delay -clock ${interface}_rx_clk -max $budget $receive
        set_input_delay -clock ${interface}_rx_clk -min 0.0 $receive
        set transmit [get_ports [list ${interface}_tx_data* ${interface}_tx_frame]]
        set_output_delay -clock ${interface}_tx_clk_out -max $budget $transmit
        set_output_delay -clock ${interface}_tx_clk_out -min 0.0 $transmit
    }
}

# SCAN PORTS
# Chains enter on the receive data pins and leave on the transmit data pins; the frame pins are timed alike.
if {!$functional} {
    set scan_in [get_ports {link_rx_data* link_rx_frame host_rx_data* host_rx_frame}]
    set scan_out [get_ports {link_tx_data* link_tx_frame host_tx_data* host_tx_frame}]
    set_input_delay -clock core_clk -max 10.0 $scan_in
    set_input_delay -clock core_clk -min 0.0 $scan_in
    set_output_delay -clock core_clk -max 10.0 $scan_out
    set_output_delay -clock core_clk -min 0.0 $scan_out
}

# RESET
# rst_n is asserted asynchronously and released through a synchronizer in each domain, so its paths are
# bounded rather than timed against a clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless from an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# STATUS OUTPUTS
# alarm and bist_done are asynchronous status outputs, so they get a bounded delay and no output delay.
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {alarm bist_done}]
# Hold is meaningless at an asynchronous output.
set_false_path -hold -to [get_ports {alarm bist_done}]

# CROSSINGS
# Each receive clock is asynchronous to the core; every crossing passes a two-flop synchronizer or a
# Gray-pointer FIFO, so its paths are bounded by one core period and not timed against either clock.
if {$functional} {
    set core_clocks [get_clocks {core_clk link_tx_clk host_tx_clk}]
    foreach receive {link_rx_clk host_rx_clk} {
        # Receive domain into the core domain.
        set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $receive] -to $core_clocks
        # Hold does not apply between asynchronous clocks.
        set_false_path -hold -from [get_clocks $receive] -to $core_clocks
        # Core domain into the receive domain (read pointers and soft reset).
        set_max_delay 7.5 -ignore_clock_latency -from $core_clocks -to [get_clocks $receive]
        # Hold does not apply between asynchronous clocks.
        set_false_path -hold -from $core_clocks -to [get_clocks $receive]
    }
}

# PROPAGATED CLOCKS
# Once the tree is built, the flow reads these constraints again with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
