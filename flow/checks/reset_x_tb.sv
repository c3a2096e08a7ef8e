// Reset from an unknown state: no control output may be unknown once reset has ended

`timescale 1ns/1ps

`ifdef RESET_LEVEL_BANK

module reset_x_tb;

    localparam int RESET_CYCLES = 4;
    localparam int CHECK_CYCLES = 40;

    logic         core_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [1:0]   ld_sel = '0;
    logic         st_valid = 1'b0;
    logic         sd_valid = 1'b0;
    logic         snp_valid = 1'b0;
    logic         drq_valid = 1'b0;
    logic         fre_valid = 1'b0;
    logic         rob_squash_valid = 1'b0;
    logic [8:0]   rob_retire_ptr = '0;
    logic [41:0]  st_tag = 'x;
    logic [7:0]   st_mask = 'x;
    logic [8:0]   st_rob_id = 'x;
    logic [3:0]   st_kind = 'x;
    logic [8:0]   sd_rob_id = 'x;
    logic [63:0]  sd_data = 'x;
    logic [7:0]   sd_be = 'x;
    wire          res_valid, res_port, res_hit, res_replay;
    wire  [8:0]   res_rob_id;
    wire  [63:0]  res_data;
    wire  [8:0]   cmt_mask;
    wire          fl_valid, fl_cause;
    wire  [8:0]   fl_rob_id;
    wire  [27:0]  fl_pc_hash;
    wire          drs_valid, drs_poison;
    wire  [2:0]   drs_slot;
    wire  [4:0]   drs_index;
    wire  [41:0]  drs_tag;
    wire  [63:0]  drs_data;
    wire  [7:0]   drs_be;
    wire  [3:0]   drs_kind;
    wire          err_parity;

    // Payload inputs stay unknown while their valid is low.
    lsq_bank dut (
        .core_clk            (core_clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .scan_in             (8'd0),
        .scan_out            (),
        .cfg_inject_parity   (1'b0),
        .cfg_forward_disable (1'b0),
        .ld_sel              (ld_sel),
        .ld0_tag             (42'bx),
        .ld1_tag             (42'bx),
        .ld0_mask            (8'bx),
        .ld1_mask            (8'bx),
        .ld0_rob_id          (9'bx),
        .ld1_rob_id          (9'bx),
        .ld0_dest            (7'bx),
        .ld1_dest            (7'bx),
        .ld0_pc_hash         (28'bx),
        .ld1_pc_hash         (28'bx),
        .st_valid            (st_valid),
        .st_tag              (st_tag),
        .st_mask             (st_mask),
        .st_rob_id           (st_rob_id),
        .st_kind             (st_kind),
        .sd_valid            (sd_valid),
        .sd_rob_id           (sd_rob_id),
        .sd_data             (sd_data),
        .sd_be               (sd_be),
        .snp_valid           (snp_valid),
        .snp_line            (39'bx),
        .rob_retire_ptr      (rob_retire_ptr),
        .rob_squash_valid    (rob_squash_valid),
        .rob_squash_id       (9'bx),
        .drq_valid           (drq_valid),
        .drq_slot            (3'bx),
        .fre_valid           (fre_valid),
        .fre_index           (5'bx),
        .res_valid           (res_valid),
        .res_port            (res_port),
        .res_rob_id          (res_rob_id),
        .res_data            (res_data),
        .res_hit             (res_hit),
        .res_replay          (res_replay),
        .cmt_mask            (cmt_mask),
        .fl_valid            (fl_valid),
        .fl_rob_id           (fl_rob_id),
        .fl_cause            (fl_cause),
        .fl_pc_hash          (fl_pc_hash),
        .drs_valid           (drs_valid),
        .drs_slot            (drs_slot),
        .drs_index           (drs_index),
        .drs_tag             (drs_tag),
        .drs_data            (drs_data),
        .drs_be              (drs_be),
        .drs_kind            (drs_kind),
        .drs_poison          (drs_poison),
        .err_parity          (err_parity)
    );

    always #0.4345 core_clk = ~core_clk;

    int unknown = 0;
    int checked = 0;

    task automatic check(string name, logic [63:0] value, int width);
        logic [63:0] used;
        used = value & ((64'd1 << width) - 64'd1);
        if ($isunknown(used)) begin
            if (unknown < 20) begin
                $display("unknown %s = %0b at %0t", name, used, $time);
            end
            unknown++;
        end
        checked++;
    endtask

    // control outputs in every cycle, fields while their valid is high
    task automatic check_outputs();
        check("res_valid", res_valid, 1);
        check("res_hit", res_hit, 1);
        check("res_replay", res_replay, 1);
        check("cmt_mask", cmt_mask, 9);
        check("fl_valid", fl_valid, 1);
        check("drs_valid", drs_valid, 1);
        check("err_parity", err_parity, 1);
        if (res_valid === 1'b1) begin
            check("res_port", res_port, 1);
            check("res_rob_id", res_rob_id, 9);
        end
        if (fl_valid === 1'b1) begin
            check("fl_rob_id", fl_rob_id, 9);
            check("fl_cause", fl_cause, 1);
        end
    endtask

    initial begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;

        // A store and its data, then the retire pointer over it.
        @(posedge core_clk);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge core_clk);
            check_outputs();
            st_valid = cycle == 6;
            st_tag = cycle == 6 ? 42'h123 : 'x;
            st_mask = cycle == 6 ? 8'hFF : 'x;
            st_rob_id = cycle == 6 ? 9'd3 : 'x;
            st_kind = cycle == 6 ? 4'd0 : 'x;
            sd_valid = cycle == 8;
            sd_rob_id = cycle == 8 ? 9'd3 : 'x;
            sd_data = cycle == 8 ? 64'h0123_4567_89AB_CDEF : 'x;
            sd_be = cycle == 8 ? 8'hFF : 'x;
            if (cycle == 20) begin
                rob_retire_ptr = 9'd4;
            end
        end

        if (unknown > 0) begin
            $error("reset from unknown: %0d of %0d output checks unknown", unknown, checked);
        end else begin
            $display("reset from unknown: %0d output checks known after reset", checked);
        end
        $finish;
    end

endmodule

`else

module reset_x_tb;

    localparam int CORE_RESET_CYCLES = 4;
    localparam int RING_RESET_CYCLES = 3;
    localparam int CHECK_CYCLES = 160;

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    bit           core_released = 1'b0;
    bit           ring_released = 1'b0;

    logic         ld0_valid = 1'b0, ld1_valid = 1'b0;
    wire          ld0_ready, ld1_ready;
    logic [47:0]  ld0_addr = 'x, ld1_addr = 'x;
    logic [8:0]   ld0_rob_id = 'x, ld1_rob_id = 'x;
    logic [1:0]   ld0_size = 'x, ld1_size = 'x;
    logic         st_valid = 1'b0;
    wire          st_ready;
    logic [47:0]  st_addr = 'x;
    logic [8:0]   st_rob_id = 'x;
    logic [1:0]   st_size = 'x;
    logic [3:0]   st_kind = 'x;
    logic         sd_valid = 1'b0;
    wire          sd_ready;
    logic [8:0]   sd_rob_id = 'x;
    logic [63:0]  sd_data = 'x;
    logic [7:0]   sd_be = 'x;
    wire          res0_valid, res1_valid, res0_hit, res1_hit, res0_replay, res1_replay;
    wire  [8:0]   res0_rob_id, res1_rob_id;
    wire  [63:0]  res0_data, res1_data;
    logic [8:0]   rob_retire_ptr = '0;
    logic         rob_squash_valid = 1'b0;
    logic         fence_valid = 1'b0;
    wire          fence_ready;
    logic [1:0]   fence_kind = 'x;
    logic [8:0]   fence_rob_id = 'x;
    logic [1:0]   fence_pred = 'x, fence_succ = 'x;
    wire          flush_valid, flush_cause;
    wire  [8:0]   flush_rob_id;
    wire  [27:0]  flush_pc_hash;
    logic         snp_valid = 1'b0;
    wire          snp_ready;
    logic [47:6]  snp_addr = 'x;
    wire          drn_valid, drn_poison;
    wire  [3:0]   drn_tag, drn_kind;
    wire  [47:0]  drn_addr;
    wire  [63:0]  drn_data;
    wire  [7:0]   drn_be;
    logic         ack_valid = 1'b0;
    wire          ack_ready;
    logic [3:0]   ack_tag = 'x;
    logic         ring_in_valid = 1'b0;
    wire          ring_in_ready;
    logic [7:0]   ring_in_data = 'x;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;

    // Payload inputs stay unknown while their valid is low.
    lsq_top dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (68'd0),
        .scan_out         (),
        .ld0_valid        (ld0_valid),
        .ld0_ready        (ld0_ready),
        .ld0_addr         (ld0_addr),
        .ld0_rob_id       (ld0_rob_id),
        .ld0_size         (ld0_size),
        .ld0_lr           (1'b0),
        .ld0_acquire      (1'b0),
        .ld0_dest         (7'd5),
        .ld0_pc_hash      (28'h0),
        .ld1_valid        (ld1_valid),
        .ld1_ready        (ld1_ready),
        .ld1_addr         (ld1_addr),
        .ld1_rob_id       (ld1_rob_id),
        .ld1_size         (ld1_size),
        .ld1_lr           (1'b0),
        .ld1_acquire      (1'b0),
        .ld1_dest         (7'd6),
        .ld1_pc_hash      (28'h0),
        .st_valid         (st_valid),
        .st_ready         (st_ready),
        .st_addr          (st_addr),
        .st_rob_id        (st_rob_id),
        .st_size          (st_size),
        .st_kind          (st_kind),
        .st_acquire       (1'b0),
        .st_release       (1'b0),
        .sd_valid         (sd_valid),
        .sd_ready         (sd_ready),
        .sd_rob_id        (sd_rob_id),
        .sd_data          (sd_data),
        .sd_be            (sd_be),
        .res0_valid       (res0_valid),
        .res0_rob_id      (res0_rob_id),
        .res0_data        (res0_data),
        .res0_hit         (res0_hit),
        .res0_replay      (res0_replay),
        .res1_valid       (res1_valid),
        .res1_rob_id      (res1_rob_id),
        .res1_data        (res1_data),
        .res1_hit         (res1_hit),
        .res1_replay      (res1_replay),
        .rob_retire_ptr   (rob_retire_ptr),
        .rob_squash_valid (rob_squash_valid),
        .rob_squash_id    (9'bx),
        .fence_valid      (fence_valid),
        .fence_ready      (fence_ready),
        .fence_kind       (fence_kind),
        .fence_rob_id     (fence_rob_id),
        .fence_pred       (fence_pred),
        .fence_succ       (fence_succ),
        .flush_valid      (flush_valid),
        .flush_rob_id     (flush_rob_id),
        .flush_cause      (flush_cause),
        .flush_pc_hash    (flush_pc_hash),
        .snp_valid        (snp_valid),
        .snp_ready        (snp_ready),
        .snp_addr         (snp_addr),
        .drn_valid        (drn_valid),
        .drn_ready        (1'b1),
        .drn_tag          (drn_tag),
        .drn_addr         (drn_addr),
        .drn_data         (drn_data),
        .drn_be           (drn_be),
        .drn_kind         (drn_kind),
        .drn_poison       (drn_poison),
        .ack_valid        (ack_valid),
        .ack_ready        (ack_ready),
        .ack_tag          (ack_tag),
        .ring_in_valid    (ring_in_valid),
        .ring_in_ready    (ring_in_ready),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_ready   (1'b1),
        .ring_out_data    (ring_out_data)
    );

    always #0.4345 core_clk = ~core_clk;
    always #2.5 ring_clk = ~ring_clk;

    int unknown = 0;
    int checked = 0;
    int results = 0;
    int drains = 0;
    int ring_bytes = 0;

    task automatic check(string name, logic [63:0] value, int width);
        logic [63:0] used;
        used = value & ((64'd1 << width) - 64'd1);
        if ($isunknown(used)) begin
            if (unknown < 20) begin
                $display("unknown %s = %0b at %0t", name, used, $time);
            end
            unknown++;
        end
        checked++;
    endtask

    // Core side: control outputs in every cycle, fields while their valid is high.
    always @(posedge core_clk) begin
        if (core_released) begin
            check("ld0_ready", ld0_ready, 1);
            check("ld1_ready", ld1_ready, 1);
            check("st_ready", st_ready, 1);
            check("sd_ready", sd_ready, 1);
            check("fence_ready", fence_ready, 1);
            check("snp_ready", snp_ready, 1);
            check("ack_ready", ack_ready, 1);
            check("res0_valid", res0_valid, 1);
            check("res0_hit", res0_hit, 1);
            check("res0_replay", res0_replay, 1);
            check("res1_valid", res1_valid, 1);
            check("res1_hit", res1_hit, 1);
            check("res1_replay", res1_replay, 1);
            check("flush_valid", flush_valid, 1);
            check("drn_valid", drn_valid, 1);
            if (res0_valid === 1'b1) begin
                check("res0_rob_id", res0_rob_id, 9);
                check("res0_data", res0_data, 64);
                results++;
            end
            if (res1_valid === 1'b1) begin
                check("res1_rob_id", res1_rob_id, 9);
                check("res1_data", res1_data, 64);
                results++;
            end
            if (flush_valid === 1'b1) begin
                check("flush_rob_id", flush_rob_id, 9);
                check("flush_cause", flush_cause, 1);
            end
            if (drn_valid === 1'b1) begin
                check("drn_tag", drn_tag, 4);
                check("drn_addr", drn_addr, 48);
                check("drn_kind", drn_kind, 4);
                check("drn_poison", drn_poison, 1);
                drains++;
            end
        end
    end

    // ring side
    always @(posedge ring_clk) begin
        if (ring_released) begin
            check("ring_in_ready", ring_in_ready, 1);
            check("ring_out_valid", ring_out_valid, 1);
            if (ring_out_valid === 1'b1) begin
                check("ring_out_data", ring_out_data, 8);
                ring_bytes++;
            end
        end
    end

    task automatic core_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Both resets start low with the clocks running; each ends at its own clock.
    initial begin
`ifdef RESET_POWER_UP_ORDER
        // Power-up order of a top whose core side keeps CTRL through a core reset: core_rst_n stays low
        // until the control word cleared by the ring reset has crossed, 80 core cycles after ring_rst_n rises.
        wait (ring_rst_n === 1'b1);
        repeat (80) @(negedge core_clk);
`else
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
`endif
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_released = 1'b1;
    end

    initial begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_released = 1'b1;
    end

    // a ring read of the ID register
    initial begin
        static byte unsigned packet [3] = '{8'h00, 8'h02, 8'h00};
        wait (ring_released);
        foreach (packet[index]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[index];
            @(posedge ring_clk);
            while (ring_in_ready !== 1'b1) begin
                @(posedge ring_clk);
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 'x;
        end
    end

    // A store with its data, a load that forwards from it and one to another bank,
    // a fence, a snoop, then the retire pointer over all of it and the drain's ack.
    initial begin
        wait (core_released);
        @(negedge core_clk);
        while (st_ready !== 1'b1) @(negedge core_clk);
        st_valid = 1'b1;
        st_addr = 48'h0000_1234_5040;
        st_rob_id = 9'd1;
        st_size = 2'd3;
        st_kind = 4'd0;
        core_cycles(1);
        st_valid = 1'b0;
        st_addr = 'x;
        st_rob_id = 'x;
        st_size = 'x;
        st_kind = 'x;

        while (sd_ready !== 1'b1) @(negedge core_clk);
        sd_valid = 1'b1;
        sd_rob_id = 9'd1;
        sd_data = 64'h0123_4567_89AB_CDEF;
        sd_be = 8'hFF;
        core_cycles(1);
        sd_valid = 1'b0;
        sd_rob_id = 'x;
        sd_data = 'x;
        sd_be = 'x;

        while (ld0_ready !== 1'b1) @(negedge core_clk);
        ld0_valid = 1'b1;
        ld0_addr = 48'h0000_1234_5040;
        ld0_rob_id = 9'd2;
        ld0_size = 2'd3;
        ld1_valid = 1'b1;
        ld1_addr = 48'h0000_0000_0080;
        ld1_rob_id = 9'd3;
        ld1_size = 2'd2;
        core_cycles(1);
        ld0_valid = 1'b0;
        ld0_addr = 'x;
        ld0_rob_id = 'x;
        ld0_size = 'x;
        ld1_valid = 1'b0;
        ld1_addr = 'x;
        ld1_rob_id = 'x;
        ld1_size = 'x;

        while (fence_ready !== 1'b1) @(negedge core_clk);
        fence_valid = 1'b1;
        fence_kind = 2'd0;
        fence_rob_id = 9'd4;
        fence_pred = 2'b11;
        fence_succ = 2'b11;
        core_cycles(1);
        fence_valid = 1'b0;
        fence_kind = 'x;
        fence_rob_id = 'x;
        fence_pred = 'x;
        fence_succ = 'x;

        while (snp_ready !== 1'b1) @(negedge core_clk);
        snp_valid = 1'b1;
        snp_addr = 42'h0000_0123_47;
        core_cycles(1);
        snp_valid = 1'b0;
        snp_addr = 'x;

        core_cycles(10);
        rob_retire_ptr = 9'd5;
        while (drn_valid !== 1'b1) begin
            core_cycles(1);
        end
        ack_tag = drn_tag;
        core_cycles(4);
        while (ack_ready !== 1'b1) @(negedge core_clk);
        ack_valid = 1'b1;
        core_cycles(1);
        ack_valid = 1'b0;
        ack_tag = 'x;
    end

    initial begin
        wait (core_released);
        repeat (CHECK_CYCLES) @(negedge core_clk);
        if (results == 0 || drains == 0 || ring_bytes == 0) begin
            $error("reset from unknown: the traffic did not come through (%0d results, %0d drains, %0d ring bytes)",
                   results, drains, ring_bytes);
        end
        if (unknown > 0) begin
            $error("reset from unknown: %0d of %0d output checks unknown", unknown, checked);
        end else begin
            $display("reset from unknown: %0d output checks known after reset (%0d results, %0d drains, %0d ring bytes)",
                     checked, results, drains, ring_bytes);
        end
        $finish;
    end

endmodule

`endif
