// Reference frames for the port testbench

`timescale 1ns/1fs

package hv_frame_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int MSS = 1456;

  // Ethernet FCS value of a byte string
  function automatic bit [31:0] crc32(bytes_t data);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // ones' complement sum of big-endian words, odd tail padded with zero
  function automatic bit [31:0] sum16(bytes_t data, int from, int count, bit [31:0] acc);
    for (int i = 0; i < count; i += 2) begin
      bit [15:0] word;
      word[15:8] = (from + i < data.size()) ? data[from + i] : 8'h00;
      word[7:0]  = (i + 1 < count && from + i + 1 < data.size()) ? data[from + i + 1] : 8'h00;
      acc += {16'd0, word};
    end
    return acc;
  endfunction

  function automatic bit [15:0] fold(bit [31:0] acc);
    while (acc[31:16] != 0)
      acc = {16'd0, acc[15:0]} + {16'd0, acc[31:16]};
    return acc[15:0];
  endfunction

  function automatic void put16(ref bytes_t q, input bit [15:0] v);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic void put24(ref bytes_t q, input bit [23:0] v);
    q.push_back(v[23:16]);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t q, input bit [31:0] v);
    put16(q, v[31:16]);
    put16(q, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t q, input bit [47:0] v);
    put16(q, v[47:32]);
    put32(q, v[31:0]);
  endfunction

  function automatic bit [15:0] get16(bytes_t q, int at);
    return {q[at], q[at + 1]};
  endfunction

  function automatic bit [23:0] get24(bytes_t q, int at);
    return {q[at], q[at + 1], q[at + 2]};
  endfunction

  function automatic bit [31:0] get32(bytes_t q, int at);
    return {q[at], q[at + 1], q[at + 2], q[at + 3]};
  endfunction

  function automatic bit [47:0] get48(bytes_t q, int at);
    return {q[at], q[at + 1], q[at + 2], q[at + 3], q[at + 4], q[at + 5]};
  endfunction

  // transport headers and acknowledgment entries
  function automatic bytes_t data_header(bit [7:0] flags, bit [15:0] idx, bit [31:0] rpc,
                                         bit [23:0] offset, bit [23:0] msg_bytes,
                                         bit [15:0] msg_pkts);
    bytes_t q;
    q.push_back(8'h11);
    q.push_back(flags);
    put16(q, idx);
    put32(q, rpc);
    put24(q, offset);
    put24(q, msg_bytes);
    put16(q, msg_pkts);
    return q;
  endfunction

  function automatic bytes_t ctrl_header(bit [15:0] count);
    bytes_t q;
    q.push_back(8'h21);
    q.push_back(8'h00);
    put16(q, count);
    repeat (12) q.push_back(8'h00);
    return q;
  endfunction

  // control-queue entry and acknowledgment entry fields
  class Entry;
    bit [7:0]   peer;
    bit [7:0]   flags;
    bit [31:0]  rpc;
    bit [15:0]  base;
    bit [15:0]  grant;
    bit [127:0] bitmap;

    function bit has_bitmap();
      return flags[0];
    endfunction

    function int wire_bytes();
      return flags[0] ? 32 : 16;
    endfunction

    function bytes_t to_wire();
      bytes_t q;
      q.push_back(flags);
      q.push_back(8'h00);
      put16(q, base);
      put32(q, rpc);
      put16(q, grant);
      repeat (6) q.push_back(8'h00);
      if (flags[0])
        for (int j = 0; j < 16; j++)
          q.push_back(bitmap[8*j +: 8]);
      return q;
    endfunction

    function bit [207:0] to_queue();
      bit [207:0] v;
      v[7:0]     = peer;
      v[15:8]    = flags;
      v[47:16]   = rpc;
      v[63:48]   = base;
      v[79:64]   = grant;
      v[207:80]  = bitmap;
      return v;
    endfunction

    function string show();
      return $sformatf("peer %0d flags %02h rpc %08h base %0d grant %0d", peer, flags, rpc,
                       base, grant);
    endfunction
  endclass

  // random entry; a bitmap is carried only when it has a set bit
  function automatic Entry random_entry(bit [7:0] peer, int bitmap_mode);
    Entry e = new;
    e.peer  = peer;
    e.rpc   = $urandom;
    e.base  = 16'($urandom);
    e.grant = e.base + 16'($urandom_range(0, 128));
    e.flags = {5'd0, 1'($urandom), 1'($urandom_range(0, 7) == 0), 1'b0};
    if (bitmap_mode == 1 || (bitmap_mode == 2 && $urandom_range(0, 1) == 1)) begin
      e.flags[0] = 1'b1;
      e.bitmap   = {$urandom, $urandom, $urandom, $urandom};
      e.bitmap[$urandom_range(0, 127)] = 1'b1;
    end
    return e;
  endfunction

  // Ethernet II + IPv4 + UDP frame with every field open to a fault
  class Frame;
    bit [47:0]  dst_mac;
    bit [47:0]  src_mac;
    bit [15:0]  ethertype = 16'h0800;
    bit [3:0]   ip_version = 4'd4;
    bit [3:0]   ip_ihl = 4'd5;
    bit [7:0]   ip_tos = 8'h00;
    bit [15:0]  ip_id = 16'h0000;
    bit [2:0]   ip_flags = 3'b010;
    bit [12:0]  ip_frag = 13'd0;
    bit [7:0]   ip_ttl = 8'd64;
    bit [7:0]   ip_proto = 8'd17;
    bit [31:0]  ip_src;
    bit [31:0]  ip_dst;
    int         ip_total_delta = 0;
    bit         ip_csum_bad = 0;
    bit [15:0]  udp_src = 16'h4856;
    bit [15:0]  udp_dst = 16'h4856;
    int         udp_len_delta = 0;
    int         udp_csum_mode = 0;
    bit [15:0]  udp_csum_extra = 0;
    bytes_t     body;
    bit [7:0]   pad_value = 8'h00;
    bit         pad_min = 1;
    int         extra_pad = 0;
    bit         fcs_bad = 0;

    function bytes_t build();
      bytes_t f;
      bytes_t ip;
      bytes_t udp;
      bit [15:0] udp_len = 16'(8 + body.size() + udp_len_delta);
      bit [15:0] total = 16'(ip_ihl * 4 + 8 + body.size() + ip_total_delta);
      bit [31:0] acc;
      bit [15:0] csum;
      bit [31:0] fcs;

      // IPv4 header, options zero filled
      ip.push_back({ip_version, ip_ihl});
      ip.push_back(ip_tos);
      put16(ip, total);
      put16(ip, ip_id);
      put16(ip, {ip_flags, ip_frag});
      ip.push_back(ip_ttl);
      ip.push_back(ip_proto);
      put16(ip, 16'h0000);
      put32(ip, ip_src);
      put32(ip, ip_dst);
      while (ip.size() < ip_ihl * 4)
        ip.push_back(8'h00);
      csum = ~fold(sum16(ip, 0, ip.size(), 0));
      if (ip_csum_bad)
        csum ^= 16'h0101;
      ip[10] = csum[15:8];
      ip[11] = csum[7:0];

      // UDP header and body; the checksum stops at the UDP length
      put16(udp, udp_src);
      put16(udp, udp_dst);
      put16(udp, udp_len);
      put16(udp, 16'h0000);
      foreach (body[i])
        udp.push_back(body[i]);
      acc = sum16(udp, 0, (int'(udp_len) < udp.size()) ? int'(udp_len) : udp.size(), 0);
      acc += {16'd0, ip_src[31:16]} + {16'd0, ip_src[15:0]} + {16'd0, ip_dst[31:16]} +
             {16'd0, ip_dst[15:0]} + 32'd17 + {16'd0, udp_len};
      csum = ~fold(acc + {16'd0, udp_csum_extra});
      if (csum == 16'h0000)
        csum = 16'hFFFF;
      if (udp_csum_mode == 1)
        csum ^= 16'h0101;
      else if (udp_csum_mode == 2)
        csum = 16'h0000;
      udp[6] = csum[15:8];
      udp[7] = csum[7:0];

      // Ethernet framing and padding
      put48(f, dst_mac);
      put48(f, src_mac);
      put16(f, ethertype);
      foreach (ip[i])
        f.push_back(ip[i]);
      foreach (udp[i])
        f.push_back(udp[i]);
      while (pad_min && f.size() < 60)
        f.push_back(pad_value);
      repeat (extra_pad) f.push_back(pad_value);

      fcs = crc32(f);
      if (fcs_bad)
        fcs ^= 32'h0000_0100;
      f.push_back(fcs[7:0]);
      f.push_back(fcs[15:8]);
      f.push_back(fcs[23:16]);
      f.push_back(fcs[31:24]);
      return f;
    endfunction
  endclass

  // fields of a frame taken from the wire
  class View;
    int         length;
    bit [47:0]  dst_mac;
    bit [47:0]  src_mac;
    bit [31:0]  ip_src;
    bit [31:0]  ip_dst;
    bit [15:0]  ip_total;
    bit [15:0]  udp_dst;
    bit [15:0]  udp_len;
    bit [15:0]  udp_csum;
    bytes_t     transport;
    bytes_t     payload;

    // every check a peer makes on a frame, plus a non-zero UDP checksum
    function string decode(bytes_t f);
      bytes_t data;
      bit [31:0] acc;
      length = f.size();
      if (length < 64 || length > 1518)
        return $sformatf("length %0d outside 64 to 1518", length);
      for (int i = 0; i < length - 4; i++)
        data.push_back(f[i]);
      if (crc32(data) != {f[length - 1], f[length - 2], f[length - 3], f[length - 4]})
        return "bad FCS";
      dst_mac = get48(f, 0);
      src_mac = get48(f, 6);
      if (get16(f, 12) != 16'h0800)
        return $sformatf("ethertype %04h", get16(f, 12));
      if (f[14] != 8'h45)
        return $sformatf("IPv4 version and IHL byte %02h", f[14]);
      if ((get16(f, 20) & 16'h3FFF) != 16'h0000)
        return $sformatf("fragment field %04h", get16(f, 20));
      if (f[23] != 8'd17)
        return $sformatf("protocol %0d", f[23]);
      if (fold(sum16(f, 14, 20, 0)) != 16'hFFFF)
        return "bad IPv4 header checksum";
      ip_total = get16(f, 16);
      ip_src   = get32(f, 26);
      ip_dst   = get32(f, 30);
      udp_dst  = get16(f, 36);
      udp_len  = get16(f, 38);
      udp_csum = get16(f, 40);
      if (14 + int'(ip_total) > length - 4)
        return $sformatf("IPv4 total length %0d beyond the frame", ip_total);
      if (udp_len != ip_total - 20)
        return $sformatf("UDP length %0d against IPv4 total length %0d", udp_len, ip_total);
      if (udp_len < 24)
        return $sformatf("UDP length %0d below the transport header", udp_len);
      acc = sum16(f, 34, int'(udp_len), 0);
      acc += {16'd0, ip_src[31:16]} + {16'd0, ip_src[15:0]} + {16'd0, ip_dst[31:16]} +
             {16'd0, ip_dst[15:0]} + 32'd17 + {16'd0, udp_len};
      if (udp_csum == 16'h0000)
        return "UDP checksum not filled in";
      if (fold(acc) != 16'hFFFF)
        return "bad UDP checksum";
      transport.delete();
      payload.delete();
      for (int i = 0; i < 16; i++)
        transport.push_back(f[42 + i]);
      for (int i = 58; i < 34 + int'(udp_len); i++)
        payload.push_back(f[i]);
      return "";
    endfunction
  endclass

  function automatic string hex(bytes_t q, int limit = 24);
    string s = "";
    foreach (q[i]) begin
      if (i == limit) begin
        s = {s, "..."};
        break;
      end
      s = {s, $sformatf("%02h", q[i])};
    end
    return s;
  endfunction

endpackage
