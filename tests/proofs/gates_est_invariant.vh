    // Three relations of the ungated copy's registers that hold in every cycle after any reset, and
    // that make every load of a gated register while its gate's enable is low unreachable. A register
    // R of the state named by the prefix P is P``R (busy is est_busy, the sequencer's done est_done,
    // the pass's vec_re est_vec_re).
    //
    // 1. Out of the idle state the sequencer runs within an estimate: busy and started are set
    //    and done is low (the program starts at go, which needs busy and not started, and busy
    //    and started fall only in the cycle after done). So every register file write, product
    //    issue, divisor load, division start, pass start and pass start value (each in an
    //    execute cycle) comes while busy is set.
    // 2. done (the cycle after the last instruction) comes with busy and started set and the
    //    sequencer idle, so busy is set whenever done is.
    // 3. The pass's read enable vec_re is set only in the cycle after one with arun set, where
    //    va is set too.
    `define GATES_EST_INV(P) ( \
        ((P``u_seq_state == 2'd0) || (P``est_busy && P``started && !P``est_done)) && \
        (!P``est_done || (P``est_busy && P``started && (P``u_seq_state == 2'd0))) && \
        (!P``est_vec_re || P``u_pass_va))
