// Selects a scan chain output onto a transmit data pin in test mode.
module scan_out_mux (
    input  wire functional,
    input  wire scan,
    input  wire test_mode,
    output wire out
);

    (* keep *)
    sg13g2_mux2_1 u_mux (
        .A0 (functional),
        .A1 (scan),
        .S  (test_mode),
        .X  (out)
    );

endmodule
