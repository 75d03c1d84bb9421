package write_data_probes;
    int     macros = 0;
    longint judged = 0;
    bit     written [8] = '{default: 1'b0};     // bank of each channel, at the last write clock edge
endpackage

module write_data_probe (
    input        clk0,
    input        csb0,
    input [31:0] din0
);

    // The trigger sets the sweep marker (bit 15) between words, so it is left out
    localparam logic [31:0] DATA_BITS = 32'hFFFF_7FFF;

    int          bank = -1;
    int          partner = 0;
    logic [31:0] data_now = '0;
    logic [31:0] data_before = '0;

    function automatic bit named(input string path, input string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        for (int channel = 0; channel < 2; channel++)
            for (int column = 0; column < 4; column++)
                if (named($sformatf("%m"), $sformatf("u_ch%0d_bank%0d", channel, column)))
                    bank = 4 * channel + column;
        if (bank < 0)
            $error("write data probe in %m, which is no history bank");
        partner = bank ^ 2;
        write_data_probes::macros++;
    end

    always @(posedge clk0)
        if (bank >= 0) begin
            data_before = data_now;
            data_now = din0 & DATA_BITS;
            write_data_probes::written[bank] = csb0 === 1'b0;
        end

    // WRITE DATA HELD ACROSS THE OTHER PARITY
    // A partner write at the last edge means that the edge before captured a word of the partner's parity, so
    // this bank's write data must not have changed between the two edges.
    always @(negedge clk0)
        if (bank >= 0 && write_data_probes::written[partner]) begin
            write_data_probes::judged++;
            if (data_now !== data_before)
                $error("write data of %m changed from %h to %h with a word for bank %0d", data_before, data_now,
                       partner % 4);
        end

endmodule

module write_data_summary;

    // Silent when it passes, because the run must end on the bench's own verdict line
    final
        if (write_data_probes::macros != 8 || write_data_probes::judged == 0)
            $error("write data probes on %0d macros judged %0d edges, expected 8 macros and some edges",
                   write_data_probes::macros, write_data_probes::judged);

endmodule

// Bound by macro type and picked out by instance name, because the flattened netlist that mutant runs simulate has
// no input_stage to reach into. The summary fails a run in which no probe was bound or none judged an edge.
bind sky130_sram_1kbyte_1rw1r_32x256_8 write_data_probe u_write_data_probe (.clk0(clk0), .csb0(csb0), .din0(din0));
bind kclock_resampler_tb write_data_summary u_write_data_summary ();
