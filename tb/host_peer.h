// =============================================================================
// host_peer.h : RGMII PHY, host and flash peers of the board
// =============================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

#include "host_models.h"

namespace tb {

// -----------------------------------------------------------------------------
// Board and host addresses
// -----------------------------------------------------------------------------
constexpr uint64_t BOARD_MAC    = 0x02A1B2C3D4E5ull;
constexpr uint32_t BOARD_IP     = 0x0A000002;
constexpr uint16_t CONTROL_PORT = 6340;
constexpr uint16_t READOUT_PORT = 6341;

const Endpoint HOST_A = {0x001122334455ull, 0x0A000010, 40000};
const Endpoint HOST_B = {0x00AABBCCDDEEull, 0x0A000011, 40001};
const Endpoint BOARD  = {BOARD_MAC, BOARD_IP, CONTROL_PORT};

enum Operation : uint8_t { QUERY = 0, OPEN, CLOSE, READ, WRITE, READ_PORT, WRITE_PORT };
enum Status : uint8_t { OK = 0, BUSY, NOT_OWNER, BAD_REQUEST, BAD_ADDRESS, IGNORED, RESOURCE_BUSY };

// -----------------------------------------------------------------------------
// Peer on the RGMII and flash pins, called from tb_top.sv
// -----------------------------------------------------------------------------
class HostPeer {
public:
    HostPeer();

    // frame onto the receive line after the given idle bytes
    void send(const std::vector<uint8_t> &frame, int gap = 12);
    bool line_idle() const { return line_.empty(); }
    size_t bytes_waiting() const { return line_.size(); }

    // frames sent by the board, in order
    std::deque<Received> frames;
    uint64_t frames_seen = 0, malformed = 0, error_symbols = 0;

    FlashModel flash;

    int  receive(bool rising);
    void transmit(bool rising, int control, int data);

private:
    std::deque<int> line_;       // byte, or -1 for idle
    int  current_ = -1;
    bool enable_  = false;
    int  low_     = 0;
    std::vector<uint8_t> bytes_;
};

HostPeer &host_peer();

}  // namespace tb
