// Port names of hmd_top as the testbench drives and reads them.
#pragma once

#include <cstdint>

#include "Vhmd_top.h"
#include "video.h"

struct SdramPins;

namespace ports {

// BOARD
inline void osc(Vhmd_top* top, bool v) { top->osc_clk = v; }
inline void rst_n(Vhmd_top* top, bool v) { top->rst_n = v; }

// SCENE INPUT, bit 0 the clock pair, bits 1 to 4 the data pairs Y0 to Y3
inline void scene(Vhmd_top* top, uint8_t pins) {
    top->scene_clk_p = pins & 1;
    top->scene_data_p = (pins >> 1) & 0xF;
}

// PARALLEL PORTS
inline void sensor(Vhmd_top* top, const ParallelPins& p) {
    top->sen_clk = p.clk;
    top->sen_data = p.data;
    top->sen_hsync_n = p.hsync_n;
    top->sen_vsync_n = p.vsync_n;
    top->sen_de = p.de;
}

inline void symbol(Vhmd_top* top, const ParallelPins& p) {
    top->sym_clk = p.clk;
    top->sym_data = p.data & 0xF;
    top->sym_hsync_n = p.hsync_n;
    top->sym_vsync_n = p.vsync_n;
    top->sym_de = p.de;
}

// HOST PORT
inline void spi(Vhmd_top* top, bool cs_n, bool sck, bool mosi) {
    top->spi_cs_n = cs_n;
    top->spi_sck = sck;
    top->spi_mosi = mosi;
}
// Undriven MISO reads as 1 (board pull-up, assumed).
inline bool spi_miso(Vhmd_top* top) { return top->spi_miso__en ? top->spi_miso__out : 1; }

// PANELS
inline uint8_t panel_left(Vhmd_top* top) { return (top->lpanel_clk_p & 1) | (top->lpanel_data_p & 0xF) << 1; }
inline uint8_t panel_right(Vhmd_top* top) { return (top->rpanel_clk_p & 1) | (top->rpanel_data_p & 0xF) << 1; }

// SDRAM
template <int Part>
struct Sdram;

template <>
struct Sdram<0> {
    static bool clk(Vhmd_top* top) { return top->sda_clk; }
    static void pins(Vhmd_top* top, SdramPins& p);
    static bool dq_oe(Vhmd_top* top) { return top->sda_dq__en != 0; }
    static void dq_in(Vhmd_top* top, uint32_t v) { top->sda_dq = v; }
};

template <>
struct Sdram<1> {
    static bool clk(Vhmd_top* top) { return top->sdb_clk; }
    static void pins(Vhmd_top* top, SdramPins& p);
    static bool dq_oe(Vhmd_top* top) { return top->sdb_dq__en != 0; }
    static void dq_in(Vhmd_top* top, uint32_t v) { top->sdb_dq = v; }
};

}  // namespace ports

#include "sdram_model.h"

namespace ports {

inline void Sdram<0>::pins(Vhmd_top* top, SdramPins& p) {
    p.cs_n = top->sda_cs_n;
    p.ras_n = top->sda_ras_n;
    p.cas_n = top->sda_cas_n;
    p.we_n = top->sda_we_n;
    p.ba = top->sda_ba;
    p.addr = top->sda_a;
    p.dqm = top->sda_dqm;
    p.dq = top->sda_dq__out;
    p.dq_oe = top->sda_dq__en != 0;
}

inline void Sdram<1>::pins(Vhmd_top* top, SdramPins& p) {
    p.cs_n = top->sdb_cs_n;
    p.ras_n = top->sdb_ras_n;
    p.cas_n = top->sdb_cas_n;
    p.we_n = top->sdb_we_n;
    p.ba = top->sdb_ba;
    p.addr = top->sdb_a;
    p.dqm = top->sdb_dqm;
    p.dq = top->sdb_dq__out;
    p.dq_oe = top->sdb_dq__en != 0;
}

}  // namespace ports
