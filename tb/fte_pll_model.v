// Zaruma-FTE PLL simulation model

`timescale 1ns / 1ps

// Lock comes 1 us after the release with a steady reference (two periods within 1%).
// A reference missing for more than four periods drops lock and stops the clock until
// the next pll_reset pulse. One period stretched past 1.5 periods, but not missing, is
// a phase hit: lock drops for 1 ns and the clock keeps running.
module fte_pll (
    input ref_in,
    output clk_out,
    output lock,
    input [23:0] div_word,
    input pll_enable,
    input pll_reset
);

    localparam real LOCK_NS = 1000.0;
    localparam real LOSS_PERIODS = 4.0;
    localparam real HIT_STRETCH = 1.5;
    localparam real STEADY_TOLERANCE = 0.01;
    localparam real POLL_NS = 1.0;
    localparam integer HIT_POLLS = 1;

    // reference measurement
    real last_edge = 0.0;
    real previous_period = 0.0;
    real ref_period = 0.0;
    real measured = 0.0;
    reg edge_seen = 1'b0;
    reg period_known = 1'b0;
    integer match_count = 0;
    integer hit_count = 0;

    // lock supervisor
    real now = 0.0;
    real lock_start = 0.0;
    reg gap = 1'b0;
    reg steady = 1'b0;
    reg lost = 1'b0;
    reg running = 1'b0;
    reg timing = 1'b0;
    reg locked = 1'b0;
    reg lock_state = 1'b0;
    reg clock_on = 1'b0;
    integer hits_seen = 0;
    integer hit_left = 0;

    // output oscillator
    real next_edge = 0.0;
    real half_period = 0.0;
    reg oscillator = 1'b0;

    // measure each reference period
    always @(posedge ref_in) begin
        if (edge_seen) begin
            measured = $realtime - last_edge;
            if (period_known && measured > LOSS_PERIODS * ref_period) begin
                match_count = 0;
            end
            else if (period_known && measured > HIT_STRETCH * ref_period) begin
                hit_count = hit_count + 1;
            end
            else begin
                if (measured > previous_period * (1.0 - STEADY_TOLERANCE) && measured < previous_period * (1.0 + STEADY_TOLERANCE)) begin
                    if (match_count < 2) begin
                        match_count = match_count + 1;
                    end
                end
                else begin
                    match_count = 0;
                end
                previous_period = measured;
                if (match_count >= 2) begin
                    ref_period = measured;
                    period_known = 1'b1;
                end
            end
        end
        edge_seen = 1'b1;
        last_edge = $realtime;
    end

    // supervise lock every nanosecond
    always begin
        #(POLL_NS);
        now = $realtime;
        gap = period_known && (now - last_edge > LOSS_PERIODS * ref_period);
        steady = period_known && match_count >= 2 && !gap;

        if (pll_reset !== 1'b0) begin
            lost = 1'b0;
        end
        else if (gap) begin
            lost = 1'b1;
        end

        running = pll_enable === 1'b1 && pll_reset === 1'b0 && !lost;
        if (!running) begin
            timing = 1'b0;
            locked = 1'b0;
        end
        else if (!timing && steady) begin
            timing = 1'b1;
            lock_start = now;
        end
        if (timing && now - lock_start >= LOCK_NS - 0.5 * POLL_NS) begin
            locked = 1'b1;
        end

        if (hit_count != hits_seen) begin
            hits_seen = hit_count;
            hit_left = HIT_POLLS;
        end
        else if (hit_left > 0) begin
            hit_left = hit_left - 1;
        end
        lock_state = locked && hit_left == 0;

        clock_on = running && timing && ^div_word !== 1'bx && div_word != 24'd0;
    end

    // run the output clock at ref_period x 65536 / div_word
    // Its half period is at least 12 ps, never zero.
    /* verilator lint_off ZERODLY */
    always begin
        if (!clock_on) begin
            oscillator = 1'b0;
            @(posedge clock_on);
            next_edge = $realtime;
        end
        else if (^div_word === 1'bx || div_word == 24'd0) begin
            // A divider cleared between two polls, as by the test-mode clamp, would
            // give an infinite half period. Hold the clock low until the next poll.
            oscillator = 1'b0;
            #(POLL_NS);
            next_edge = $realtime;
        end
        else begin
            oscillator = !oscillator;
            half_period = ref_period * 32768.0 / div_word;
            next_edge = next_edge + half_period;
            #(next_edge - $realtime);
        end
    end
    /* verilator lint_on ZERODLY */

    // stop at once on reset or disable
    assign clk_out = oscillator && clock_on && pll_enable && !pll_reset;
    assign lock = lock_state && pll_enable && !pll_reset;

endmodule
