// Cell allocator

module cell_allocator #(
    parameter int BANKS = 8
) (
    input  logic        clock,
    input  logic        reset_n,

    // Candidates for the next cell write
    output logic [1:0]  candidate_valid,
    output logic [10:0] candidate_cell [2],
    input  logic [BANKS-1:0] link_waiting,

    // Allocation
    input  logic        allocate,
    input  logic        allocate_second,

    // Queued-head flags
    input  logic        set_valid,
    input  logic [10:0] set_cell,
    input  logic        dequeue_test,
    input  logic [10:0] dequeue_test_cell,
    output logic        dequeue_test_flag,
    output logic        dequeue_test_pending,
    input  logic        walker_active,
    input  logic        walker_port,
    input  logic [10:0] walker_test_cell,
    output logic        walker_test_flag,
    input  logic        walker_clear,
    input  logic        walker_pending,

    // Newest-packet flags
    input  logic        newest_clear,
    input  logic [10:0] newest_clear_cell,
    output logic        dequeue_test_newest,

    // Reclaim pending flags
    input  logic [10:0] reclaim_claim_cell,
    input  logic        reclaim_claim_done,
    input  logic [10:0] reclaim_claim_done_cell,
    output logic        reclaim_claim_flag,
    output logic        pending_valid,
    output logic [10:0] pending_cell,

    // Frees
    input  logic [1:0]  free_valid,
    input  logic [10:0] free_cell [2],
    output logic [11:0] free_cells
);

    localparam int CELLS = BANKS * 256;

    // Move the pointer on from each allocated bank
    // The pointer moves only when a cell is written, and the step suits the bank count, so that cells written in
    // every cycle and one-cell packets written in every second cycle both spread over all banks. A pointer that moved
    // in every cycle would give one-cell packets only half the banks, and their link macros would fill the append
    // entries.
    localparam int POINTER_STEP = (BANKS == 6) ? 1 : (BANKS == 7) ? 4 : 5;
    localparam logic [2047:0] CELL_MASK = {{(2048 - CELLS){1'b0}}, {CELLS{1'b1}}};

    logic [2047:0]      free;
    logic [2047:0]      queued;
    logic [2047:0]      free_next;
    logic [2047:0]      queued_next;
    logic [2047:0]      pending;
    logic [2047:0]      pending_next;
    logic [2047:0]      pending_hit;
    logic [2047:0]      claim_hit;
    logic               claim_held;
    logic [10:0]        claim_held_cell;
    logic [2047:0]      allocate_hit;
    logic [2047:0]      free_hit [2];
    logic [2047:0]      set_hit;
    logic [2047:0]      clear_hit;
    logic [2047:0]      pending_clear_hit;
    logic [2047:0]      newest;
    logic [2047:0]      newest_next;
    logic [2047:0]      newest_clear_hit;
    logic               newest_taken;
    logic [10:0]        newest_taken_cell;
    logic [7:0]         lowest_free [BANKS];
    logic [7:0]         lowest_free_next [BANKS];
    logic [BANKS-1:0]   bank_has_free;
    logic [7:0]         lowest_pending [BANKS];
    logic [BANKS-1:0]   bank_has_pending;
    logic               pending_found;
    logic [10:0]        pending_lowest;
    logic [BANKS-1:0]   bank_excluded;
    logic [BANKS-1:0]   last_bank_hit;
    logic               other_bank_free;
    logic [BANKS-1:0]   bank_available;
    logic [BANKS-1:0]   candidate_match [2];
    logic [BANKS-1:0]   bank_allocated;
    logic [2:0]         candidate_bank [2];
    logic [2:0]         pointer;
    logic               quiet_first_found;
    logic               quiet_second_found;
    logic               any_first_found;
    logic               any_second_found;
    logic [2:0]         quiet_first_bank;
    logic [2:0]         quiet_second_bank;
    logic [2:0]         any_first_bank;
    logic [2:0]         any_second_bank;
    logic               first_found;
    logic               second_found;
    logic [2:0]         first_bank;
    logic [2:0]         second_bank;
    logic               allocated;
    logic [10:0]        allocated_cell;

    // Predecoded cell numbers
    logic               set_held;
    logic [10:0]        set_held_cell;
    logic               newest_clear_held;
    logic [10:0]        newest_clear_held_cell;
    logic               newest_start;
    logic [10:0]        test_cell;
    logic               test_flag;

    // Find each bank's lowest free address and lowest pending head
    // A two-level search over sixteen groups of sixteen keeps the priority chains short.
    for (genvar b = 0; b < BANKS; b++) begin : g_lowest
        logic [15:0] group_free;
        logic [3:0]  group_free_lowest [16];
        logic [3:0]  first_free_group;
        logic [15:0] group_pending;
        logic [3:0]  group_pending_lowest [16];
        logic [3:0]  first_pending_group;

        for (genvar g = 0; g < 16; g++) begin : g_group
            assign group_free[g] = |free[b * 256 + g * 16 +: 16];
            assign group_pending[g] = |pending[b * 256 + g * 16 +: 16];

            always_comb begin
                group_free_lowest[g] = 4'd0;
                group_pending_lowest[g] = 4'd0;
                for (int k = 15; k >= 0; k--) begin
                    if (free[b * 256 + g * 16 + k]) begin
                        group_free_lowest[g] = 4'(k);
                    end
                    if (pending[b * 256 + g * 16 + k]) begin
                        group_pending_lowest[g] = 4'(k);
                    end
                end
            end
        end

        always_comb begin
            first_free_group = 4'd0;
            first_pending_group = 4'd0;
            for (int g = 15; g >= 0; g--) begin
                if (group_free[g]) begin
                    first_free_group = 4'(g);
                end
                if (group_pending[g]) begin
                    first_pending_group = 4'(g);
                end
            end
        end

        assign bank_has_free[b] = |group_free;
        assign lowest_free_next[b] = {first_free_group, group_free_lowest[first_free_group]};
        assign bank_has_pending[b] = |group_pending;
        assign lowest_pending[b] = {first_pending_group, group_pending_lowest[first_pending_group]};
    end

    // Pick the lowest pending head over the banks
    always_comb begin
        pending_found = 1'b0;
        pending_lowest = 11'd0;
        for (int b = BANKS - 1; b >= 0; b--) begin
            if (bank_has_pending[b]) begin
                pending_found = 1'b1;
                pending_lowest = {3'(b), lowest_pending[b]};
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pending_valid <= 1'b0;
            pending_cell <= '0;
        end else begin
            pending_valid <= pending_found;
            pending_cell <= pending_lowest;
        end
    end

    // Register the lowest free addresses
    always_ff @(posedge clock) begin
        for (int b = 0; b < BANKS; b++) begin
            lowest_free[b] <= lowest_free_next[b];
        end
    end

    // Exclude last cycle's candidates and the last bank written
    // A bank allocated in this cycle still shows the taken address in its register during the next one. The last
    // bank is only left out while another bank has a free cell, or a buffer whose free cells all lie in it would
    // never be written again. The last bank is kept here, one-hot, beside the search that uses it.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            last_bank_hit <= BANKS'(1);
        end else if (allocate) begin
            last_bank_hit <= bank_allocated;
        end
    end

    assign other_bank_free = |(bank_has_free & ~last_bank_hit);

    for (genvar b = 0; b < BANKS; b++) begin : g_available
        assign candidate_match[0][b] = candidate_valid[0] & (candidate_bank[0] == 3'(b));
        assign candidate_match[1][b] = candidate_valid[1] & (candidate_bank[1] == 3'(b));
        assign bank_excluded[b] = candidate_match[0][b] | candidate_match[1][b] | (last_bank_hit[b] & other_bank_free);
        assign bank_available[b] = bank_has_free[b] & !bank_excluded[b];
    end

    // Pick two banks, rotating from the pointer
    // Banks whose link macro has words to write come last. A packet is queued only once its link words are written,
    // and a last cell put into such a bank would write its own link word first.
    always_comb begin
        quiet_first_found = 1'b0;
        quiet_second_found = 1'b0;
        any_first_found = 1'b0;
        any_second_found = 1'b0;
        quiet_first_bank = 3'd0;
        quiet_second_bank = 3'd0;
        any_first_bank = 3'd0;
        any_second_bank = 3'd0;
        for (int k = 0; k < BANKS; k++) begin
            int bank;
            bank = int'(pointer) + k;
            if (bank >= BANKS) begin
                bank = bank - BANKS;
            end
            if (bank_available[bank] & !link_waiting[bank] & quiet_first_found & !quiet_second_found) begin
                quiet_second_found = 1'b1;
                quiet_second_bank = 3'(bank);
            end
            if (bank_available[bank] & !link_waiting[bank] & !quiet_first_found) begin
                quiet_first_found = 1'b1;
                quiet_first_bank = 3'(bank);
            end
            if (bank_available[bank] & any_first_found & !any_second_found) begin
                any_second_found = 1'b1;
                any_second_bank = 3'(bank);
            end
            if (bank_available[bank] & !any_first_found) begin
                any_first_found = 1'b1;
                any_first_bank = 3'(bank);
            end
        end
    end

    always_comb begin
        first_found = any_first_found;
        first_bank = quiet_first_found ? quiet_first_bank : any_first_bank;
        if (quiet_second_found) begin
            second_found = 1'b1;
            second_bank = quiet_second_bank;
        end else if (quiet_first_found) begin
            second_found = any_second_found;
            second_bank = (any_first_bank == quiet_first_bank) ? any_second_bank : any_first_bank;
        end else begin
            second_found = any_second_found;
            second_bank = any_second_bank;
        end
    end

    // Register the candidates
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            candidate_valid <= 2'b00;
            candidate_bank[0] <= 3'd0;
            candidate_bank[1] <= 3'd0;
            pointer <= 3'd0;
        end else begin
            candidate_valid <= {second_found, first_found};
            candidate_bank[0] <= first_bank;
            candidate_bank[1] <= second_bank;
            if (allocate) begin
                pointer <= 3'((32'(allocate_second ? candidate_bank[1] : candidate_bank[0]) + POINTER_STEP) % BANKS);
            end
        end
    end

    assign candidate_cell[0] = {candidate_bank[0], lowest_free[candidate_bank[0]]};
    assign candidate_cell[1] = {candidate_bank[1], lowest_free[candidate_bank[1]]};

    // Mark the allocated bank
    // The enqueue's choice arrives late in the cycle, so it only selects between two precomputed bank matches.
    assign bank_allocated = allocate_second ? candidate_match[1] : candidate_match[0];

    for (genvar b = 0; b < BANKS; b++) begin : g_allocate
        logic [15:0] address_group;
        logic [15:0] address_offset;

        for (genvar k = 0; k < 16; k++) begin : g_decode
            assign address_group[k] = allocate & bank_allocated[b] & (lowest_free[b][7:4] == 4'(k));
            assign address_offset[k] = lowest_free[b][3:0] == 4'(k);
        end

        for (genvar a = 0; a < 256; a++) begin : g_address
            assign allocate_hit[b * 256 + a] = address_group[a / 16] & address_offset[a % 16];
        end
    end

    if (CELLS < 2048) begin : g_allocate_unused
        assign allocate_hit[2047:CELLS] = '0;
    end

    // Share one flag port between the dequeue and the walker
    // The walker holds the descriptor for a whole walk, which the dequeue's start needs, so the two never meet.
    // The port is steered by a register of its own, so the late start only enables.
    always_comb begin
        if (walker_port) begin
            test_cell = walker_test_cell;
        end else begin
            test_cell = dequeue_test_cell;
        end
    end

    // Read each unit's flag on its own address, with a queuing that is still held
    // Only the clear shares the port, so the reads need not wait for its steering.
    assign walker_test_flag = queued[walker_test_cell] | (set_held & (set_held_cell == walker_test_cell));
    assign test_flag = queued[dequeue_test_cell] | (set_held & (set_held_cell == dequeue_test_cell));

    // Hold the queuing's flag writes for a cycle
    // The queuing is decided late in the cycle, so its set of the queued-head and newest flags and its clear of the
    // old tail's newest flag are registered before they reach the 2,048 flags. Every reader sees a held write.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            set_held <= 1'b0;
            set_held_cell <= '0;
            newest_clear_held <= 1'b0;
            newest_clear_held_cell <= '0;
        end else begin
            set_held <= set_valid;
            set_held_cell <= set_cell;
            newest_clear_held <= newest_clear;
            newest_clear_held_cell <= newest_clear_cell;
        end
    end

    // Decode every flag write
    // Each write names one cell, so it is written as a one-bit assignment at that cell, which synthesis maps to a
    // decoder.
    always_comb begin
        free_hit[0] = '0;
        free_hit[0][free_cell[0]] = free_valid[0];
        free_hit[1] = '0;
        free_hit[1][free_cell[1]] = free_valid[1];
        clear_hit = '0;
        clear_hit[test_cell] = dequeue_test | walker_clear;
        pending_hit = '0;
        pending_hit[test_cell] = walker_pending;
        pending_clear_hit = '0;
        pending_clear_hit[test_cell] = dequeue_test;
        set_hit = '0;
        set_hit[set_held_cell] = set_held;
        newest_clear_hit = '0;
        newest_clear_hit[newest_clear_held_cell] = newest_clear_held;
        claim_hit = '0;
        claim_hit[claim_held_cell] = claim_held;
    end

    // Update the flags
    assign free_next = ((free & ~allocate_hit) | free_hit[0] | free_hit[1]) & CELL_MASK;
    assign queued_next = (queued | set_hit) & ~clear_hit & CELL_MASK;
    assign pending_next = (pending | pending_hit) & ~pending_clear_hit & ~claim_hit & CELL_MASK;
    assign newest_next = (newest | set_hit) & ~newest_clear_hit & CELL_MASK;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            free <= CELL_MASK;
            queued <= '0;
            pending <= '0;
        end else begin
            free <= free_next;
            queued <= queued_next;
            pending <= pending_next;
        end
    end

    // Update the newest flags
    // These flags are not reset. The dequeue reads only the flag of a packet that it starts, which its queuing set,
    // and the enqueue clears only the flag of a queued tail.
    always_ff @(posedge clock) begin
        newest <= newest_next;
    end

    // Clear a claimed pending flag a cycle later
    // The reclaim learns of its grant from the bank's register, so its claim clears the flag in the cycle after its
    // read. Both readers of the pending flags leave out that claim until it is applied.
    assign claim_held = reclaim_claim_done;
    assign claim_held_cell = reclaim_claim_done_cell;

    // Read the flags
    // The dequeue wins a tie with the reclaim, which then reads the pending flag as clear.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            dequeue_test_flag <= 1'b0;
            dequeue_test_pending <= 1'b0;
            reclaim_claim_flag <= 1'b0;
        end else begin
            dequeue_test_flag <= test_flag;
            dequeue_test_pending <= pending[dequeue_test_cell] & !(claim_held & (claim_held_cell == dequeue_test_cell));
            reclaim_claim_flag <= pending[reclaim_claim_cell] & !(dequeue_test & (dequeue_test_cell == reclaim_claim_cell))
                                & !(claim_held & (claim_held_cell == reclaim_claim_cell));
        end
    end

    // Read the newest flag of the dequeue's start
    // The enqueue clears a tail's flag in the cycle in which it queues a newer packet of the flow. A clear in the
    // start cycle or in the check cycle is applied to the value that the dequeue sees, so a start that meets such a
    // queuing never reports its packet as the flow's newest.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            newest_taken <= 1'b0;
            newest_taken_cell <= '0;
        end else begin
            newest_taken <= newest_start & !(newest_clear & (newest_clear_cell == dequeue_test_cell));
            newest_taken_cell <= dequeue_test_cell;
        end
    end

    assign newest_start = (newest[dequeue_test_cell] | (set_held & (set_held_cell == dequeue_test_cell)))
                        & !(newest_clear_held & (newest_clear_held_cell == dequeue_test_cell));
    assign dequeue_test_newest = newest_taken & !(newest_clear & (newest_clear_cell == newest_taken_cell));

    // Count the free cells
    assign allocated_cell = allocate_second ? candidate_cell[1] : candidate_cell[0];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            allocated <= 1'b0;
            free_cells <= 12'(CELLS);
        end else begin
            allocated <= allocate;
            free_cells <= free_cells - 12'(allocated) + 12'(free_valid[0]) + 12'(free_valid[1]);
        end
    end

    // Check the cell ownership rules
    allocate_from_candidate: assert property (@(posedge clock) disable iff (!reset_n)
        !allocate || candidate_valid[allocate_second]);
    allocate_free_cell: assert property (@(posedge clock) disable iff (!reset_n)
        !allocate || free[allocated_cell]);
    free_port_0_once: assert property (@(posedge clock) disable iff (!reset_n)
        !free_valid[0] || !free[free_cell[0]]);
    free_port_1_once: assert property (@(posedge clock) disable iff (!reset_n)
        !free_valid[1] || !free[free_cell[1]]);
    free_ports_differ: assert property (@(posedge clock) disable iff (!reset_n)
        !(free_valid[0] && free_valid[1] && free_cell[0] == free_cell[1]));
    set_allocated_cell: assert property (@(posedge clock) disable iff (!reset_n)
        !set_valid || !free[set_cell]);
    set_not_cleared: assert property (@(posedge clock) disable iff (!reset_n)
        !(set_valid && dequeue_test && set_cell == dequeue_test_cell));
    port_users_apart: assert property (@(posedge clock) disable iff (!reset_n)
        !(dequeue_test && walker_active) && !((walker_clear || walker_pending) && !walker_active));
    pending_after_take: assert property (@(posedge clock) disable iff (!reset_n)
        !walker_pending || (walker_active && !walker_test_flag));
    walker_port_agrees: assert property (@(posedge clock) disable iff (!reset_n)
        walker_port == walker_active);
    pending_on_allocated_cell: assert property (@(posedge clock) disable iff (!reset_n)
        !walker_pending || !free[walker_test_cell]);
    newest_clear_on_newest: assert property (@(posedge clock) disable iff (!reset_n)
        !newest_clear || ((newest[newest_clear_cell] || (set_held && set_held_cell == newest_clear_cell)) && !free[newest_clear_cell]));
    newest_clear_on_live_tail: assert property (@(posedge clock) disable iff (!reset_n)
        !newest_clear || queued[newest_clear_cell] || (set_held && set_held_cell == newest_clear_cell)
        || ($past(dequeue_test) && $past(dequeue_test_cell) == newest_clear_cell));
    newest_apart_from_set: assert property (@(posedge clock) disable iff (!reset_n)
        !(newest_clear && set_valid && newest_clear_cell == set_cell));

endmodule
