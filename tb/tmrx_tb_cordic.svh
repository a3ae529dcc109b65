    // CORDIC REFERENCE
    // The angle of one pair as the specification's integer vectoring CORDIC gives it, 2^14 to
    // a turn, and the discriminator's step between two angles.
    function automatic int cordic_angle(input int sample_i, input int sample_q);
        int x;
        int y;
        int z;
        int x_next;
        int step;

        // pre-rotation into the right half plane
        x = 4 * sample_i;
        y = 4 * sample_q;
        z = 0;
        if (sample_i < 0) begin
            if (sample_q >= 0) begin
                x = 4 * sample_q;
                y = -4 * sample_i;
                z = 4096;
            end else begin
                x = -4 * sample_q;
                y = 4 * sample_i;
                z = -4096;
            end
        end

        // micro-rotations, the shifts rounding toward minus infinity
        for (int k = 0; k < 12; k++) begin
            step = $rtoi($floor(16384.0 * $atan($pow(2.0, -k)) / 6.283185307179586 + 0.5));
            if (y >= 0) begin
                x_next = x + (y >>> k);
                y = y - (x >>> k);
                z = z + step;
            end else begin
                x_next = x - (y >>> k);
                y = y + (x >>> k);
                z = z - step;
            end
            x = x_next;
        end
        return wrap(z, 16384);
    endfunction

    function automatic int disc_step(input int angle, input int previous_angle);
        return wrap(angle - previous_angle + 8192, 16384) - 8192;
    endfunction
