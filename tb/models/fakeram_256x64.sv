// ============================================================================
// fakeram_256x64.sv  Plain-write model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   // Stuck bit
   bit                      stuck_enable;
   int                      stuck_bit;
   bit                      stuck_value;

   // A '*' in the pattern stands for any text, so one pattern can survive netlist flattening.
   function automatic bit name_matches(string name, string pattern);
      int position;
      int start;
      int length;
      string part;
      position = 0;
      start = 0;
      for (int index = 0; index <= pattern.len(); index++) begin
         if (index == pattern.len() || pattern[index] == "*") begin
            part = pattern.substr(start, index - 1);
            length = part.len();
            if (length > 0) begin
               while (position + length <= name.len() && name.substr(position, position + length - 1) != part)
                  position++;
               if (position + length > name.len())
                  return 1'b0;
               position += length;
            end
            start = index + 1;
         end
      end
      return 1'b1;
   endfunction

   string                   pattern;
   string                   instance_name;
   int                      value;

   initial begin
      stuck_enable = 1'b0;
      stuck_bit = 0;
      stuck_value = 1'b0;
      instance_name = $sformatf("%m");
      if ($value$plusargs("stuck_ram=%s", pattern)) begin
         if (pattern.len() > 0 && name_matches(instance_name, pattern)) begin
            if (!$value$plusargs("stuck_bit=%d", stuck_bit))
               stuck_bit = 0;
            if (!$value$plusargs("stuck_value=%d", value))
               value = 0;
            stuck_value = (value != 0);
            stuck_enable = (stuck_bit >= 0 && stuck_bit < BITS);
            if (stuck_enable)
               $display("stuck bit %0d at %0d in %s", stuck_bit, stuck_value, instance_name);
            else
               $display("stuck bit %0d outside the word of %s, ignored", stuck_bit, instance_name);
         end
      end
   end

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            // Unknown write enable or address: the whole array is lost
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x64", we_in, addr_in);
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end

         // Read before write
         rd_out <= mem[addr_in];
         if (stuck_enable)
            rd_out[stuck_bit] <= stuck_value;
      end
      else
      begin
         rd_out <= 'x;
      end
   end

endmodule
