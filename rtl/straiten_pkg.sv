// Shared sizing and timing constants of Straiten-NC.
package straiten_pkg;

  // SIZING
  localparam int NUM_CMAC = 1;                    // complex MAC units per partition, 1 to 3
  localparam int NUM_PORTS = 4;
  localparam int NUM_TONES = 512;
  localparam int TONE_BITS = 9;

  // TONE INTERVAL
  localparam int TONE_INTERVAL = (NUM_CMAC == 1) ? 48 : (NUM_CMAC == 2) ? 24 : 16;

  // PIPELINE OFFSETS, in cycles after the accepting cycle of a tone beat
  localparam int BC_TONE_CYCLE = 2;               // bc_tone_valid high at the partition pins
  localparam int BC_DATA_CYCLE = 7;               // bc_valid high at the partition pins
  localparam int STATE_READ_CYCLE = 3;            // partition SRAM read, address taken at the end of this cycle
  localparam int CLEAN_CYCLE = 14;                // clean_valid high at the partition pins
  localparam int OUT_CYCLE = 16;                  // out_valid high at the top, without back-pressure

  // Write-back: the partition SRAM write takes place at the end of this cycle.
  // The update engine's schedule sets it, and its phase in the tone interval
  // differs from the read's (14, 8 and 4 against 3).
  localparam int WRITEBACK_CYCLE = (NUM_CMAC == 1) ? 62 : (NUM_CMAC == 2) ? 56 : 52;

  // FORGETTING FACTOR
  localparam logic [15:0] LAMBDA_MIN = 16'd63488;   // 1 - 2^-5
  localparam logic [15:0] LAMBDA_MAX = 16'd65472;   // 1 - 2^-10
  localparam logic [15:0] LAMBDA_RESET = 16'd64881; // 0.99

endpackage
