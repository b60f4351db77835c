    // The reference copy registers the operation and shift code (op2, sh2), the current copy their
    // decodes (ld2, sub2, the one-hot sh2). Both load and read them only with v2, so they match
    // whenever v2 is set.
    always @(*) begin
        assert (!r10_v2 || (cur_ld2 == (r10_op2 == 2'd0)));
        assert (!r10_v2 || (cur_sub2 == (r10_op2 == 2'd2)));
        assert (!r10_v2 || (cur_sh2 == (4'd1 << r10_sh2)));
    end
