// Core monitor of havelock_top
#include "monitor.hpp"

#include "vpi_user.h"

namespace tb {

const char* const Monitor::kScope = "TOP.havelock_top.";

namespace {

enum Signal {
    kCoreClk,
    kEventValid,
    kEvent,
    kSubmitValid,
    kSubmit,
    kBufferValid,
    kBuffer,
    kControlValid,
    kControlPort,
    kControl,
    kSendValid,
    kSendPort,
    kSend,
    kCompletionValid,
    kCompletion,
    kPortsUp,
    kCoreRst,
    kSendSlot,
    kDepartureValid,
    kDeparture,
    kSlotValid,
    kSlot,
    kRejectValid,
    kUpdateValid,
    kUpdate,
    kDepartureLost,
    kSignals
};

const char* const kNames[kSignals] = {
    "mon_core_clk",   "mon_ev_valid", "mon_ev",      "mon_sub_valid", "mon_sub",       "mon_buf_valid",
    "mon_buf",        "mon_cq_valid", "mon_cq_port", "mon_cq",        "mon_tx_valid",  "mon_tx_port",
    "mon_tx",         "mon_cm_valid", "mon_cm",      "mon_port_up",   "mon_core_rst",  "mon_tx_slot",
    "mon_dep_valid",  "mon_dep",      "mon_slot_valid", "mon_slot", "mon_rej_valid", "mon_ts_valid",
    "mon_ts",         "mon_dep_lost",
};

uint32_t scalar(void* handle) {
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(static_cast<vpiHandle>(handle), &value);
    return uint32_t(value.value.integer);
}

void vector(void* handle, Wide& out) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(static_cast<vpiHandle>(handle), &value);
    int size = vpi_get(vpiSize, static_cast<vpiHandle>(handle));
    for (int i = 0; i < 8; ++i)
        out.words[i] = i * 32 < size ? value.value.vector[i].aval : 0;
}

}  // namespace

static_assert(sizeof(Monitor) / sizeof(void*) == kSignals, "one handle a signal");

bool Monitor::open(std::string& missing) {
    missing.clear();
    for (int i = 0; i < kSignals; ++i) {
        std::string name = std::string(kScope) + kNames[i];
        handles_[i] = vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
        if (!handles_[i])
            missing += (missing.empty() ? "" : ", ") + name;
    }
    return missing.empty();
}

bool Monitor::core_clk() const { return scalar(handles_[kCoreClk]) & 1; }

void Monitor::read(MonitorSample& sample) const {
    sample.core_clk = scalar(handles_[kCoreClk]) & 1;
    sample.core_rst = scalar(handles_[kCoreRst]) & 1;
    sample.event_valid = scalar(handles_[kEventValid]) & 1;
    if (sample.event_valid)
        vector(handles_[kEvent], sample.event);
    sample.submit_valid = scalar(handles_[kSubmitValid]) & 1;
    if (sample.submit_valid)
        vector(handles_[kSubmit], sample.submit);
    sample.buffer_valid = scalar(handles_[kBufferValid]) & 1;
    if (sample.buffer_valid)
        vector(handles_[kBuffer], sample.buffer);
    sample.control_valid = scalar(handles_[kControlValid]) & 1;
    if (sample.control_valid) {
        sample.control_port = scalar(handles_[kControlPort]) & 3;
        vector(handles_[kControl], sample.control);
    }
    sample.send_valid = scalar(handles_[kSendValid]) & 1;
    if (sample.send_valid) {
        sample.send_port = scalar(handles_[kSendPort]) & 3;
        sample.send_slot = scalar(handles_[kSendSlot]) & 2047;
        vector(handles_[kSend], sample.send);
    }
    sample.departure_valid = scalar(handles_[kDepartureValid]) & 1;
    if (sample.departure_valid) {
        sample.departure_slot = scalar(handles_[kDeparture]) & 2047;
        sample.departure_lost = scalar(handles_[kDepartureLost]) & 1;
    }
    sample.slot_valid = scalar(handles_[kSlotValid]) & 1;
    if (sample.slot_valid)
        vector(handles_[kSlot], sample.slot);
    sample.reject_valid = scalar(handles_[kRejectValid]) & 1;
    sample.update_valid = scalar(handles_[kUpdateValid]) & 1;
    if (sample.update_valid)
        sample.update = scalar(handles_[kUpdate]) & 0x3FFFFFFF;
    sample.completion_valid = scalar(handles_[kCompletionValid]) & 1;
    if (sample.completion_valid)
        vector(handles_[kCompletion], sample.completion);
    sample.ports_up = scalar(handles_[kPortsUp]) & 15;
}

hv::DataEvent decode_data(const Wide& event) {
    hv::DataEvent data;
    data.port = uint8_t(event.field(4, 3));
    data.peer = uint8_t(event.field(12, 5));
    data.flags = uint8_t(event.field(20, 13));
    data.rpc = uint32_t(event.field(52, 21));
    data.idx = uint16_t(event.field(68, 53));
    data.offset = uint32_t(event.field(92, 69));
    data.message_bytes = uint32_t(event.field(116, 93));
    data.message_packets = uint16_t(event.field(132, 117));
    data.length = uint16_t(event.field(143, 133));
    data.handle = uint16_t(event.field(152, 144));
    return data;
}

hv::AckEvent decode_ack(const Wide& event) {
    hv::AckEvent ack;
    ack.port = uint8_t(event.field(4, 3));
    ack.peer = uint8_t(event.field(12, 5));
    ack.flags = uint8_t(event.field(20, 13));
    ack.rpc = uint32_t(event.field(52, 21));
    ack.base = uint16_t(event.field(68, 53));
    ack.grant = uint16_t(event.field(84, 69));
    ack.bitmap = event.bitmap(85);
    return ack;
}

hv::Descriptor decode_submit(const Wide& submit) {
    hv::Descriptor descriptor;
    descriptor.queue = uint8_t(submit.field(2, 0));
    descriptor.peer = uint8_t(submit.field(10, 3));
    descriptor.flags = uint8_t(submit.field(18, 11));
    descriptor.message_packets = uint16_t(submit.field(34, 19));
    descriptor.rpc = uint32_t(submit.field(66, 35));
    descriptor.message_bytes = uint32_t(submit.field(90, 67));
    descriptor.buffer = uint16_t(submit.field(106, 91));
    return descriptor;
}

}  // namespace tb
