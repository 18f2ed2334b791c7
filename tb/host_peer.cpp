// =============================================================================
// host_peer.cpp : RGMII PHY, host and flash peers of the board
// =============================================================================
#include "host_peer.h"

namespace tb {

HostPeer::HostPeer() { flash.record(BOARD_MAC, BOARD_IP, false); }

HostPeer &host_peer() {
    static HostPeer peer;
    return peer;
}

void HostPeer::send(const std::vector<uint8_t> &frame, int gap) {
    for (int i = 0; i < gap; i++) line_.push_back(-1);
    for (int i = 0; i < 7; i++) line_.push_back(0x55);
    line_.push_back(0xD5);
    for (uint8_t byte : frame) line_.push_back(byte);
}

// RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
int HostPeer::receive(bool rising) {
    if (rising) {
        current_ = -1;
        if (!line_.empty()) {
            current_ = line_.front();
            line_.pop_front();
        }
    }
    if (current_ < 0) return 0;
    int nibble = rising ? current_ & 0xF : (current_ >> 4) & 0xF;
    return 0x10 | nibble;
}

void HostPeer::transmit(bool rising, int control, int data) {
    if (rising) {
        enable_ = control & 1;
        low_    = data & 0xF;
        if (enable_ || bytes_.empty()) return;

        // end of frame: preamble, delimiter, then the frame with its FCS
        frames_seen++;
        size_t start = 0;
        while (start < bytes_.size() && bytes_[start] == 0x55) start++;
        if (start == 7 && start < bytes_.size() && bytes_[start] == 0xD5) {
            std::vector<uint8_t> frame(bytes_.begin() + 8, bytes_.end());
            frames.push_back(decode_frame(frame, 0));
        } else {
            malformed++;
        }
        bytes_.clear();
        return;
    }
    if (!enable_) return;
    if (!(control & 1)) error_symbols++;
    bytes_.push_back(uint8_t(low_ | ((data & 0xF) << 4)));
}

}  // namespace tb

// -----------------------------------------------------------------------------
// DPI entry points of tb_top.sv
// -----------------------------------------------------------------------------
extern "C" int tb_rgmii_receive(int rising) { return tb::host_peer().receive(rising != 0); }

extern "C" void tb_rgmii_transmit(int rising, int control, int data) {
    tb::host_peer().transmit(rising != 0, control, data);
}

extern "C" int tb_flash_update(int cs_n, int sck, int data) {
    FlashModel &flash = tb::host_peer().flash;
    flash.update(cs_n != 0, sck != 0, data != 0);
    return flash.output;
}
